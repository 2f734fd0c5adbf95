top-route-5: one port reference, input hold against the constraints alone
=========================================================================

The worst setup path of release 1.0 ran from ``s_axis_query_tkeep[31]`` to
``u_spine.u_query_in.u_port.data_out[72]`` at +26.2 ps at SS, and 308 ps of it were five
hold cells. They came from repairing input hold 40 ps beyond the constraints, in the clock
tree and routing stages. That margin covered flat timing, which took its port reference as
the mean clock arrival over all registers, the lanes' included, about 30 ps earlier than
sign-off's mean over the top's own registers.

Change
------

Flat timing now replaces the constraints' reference with the top register nearest the mean
arrival over the top's own registers, as sign-off takes it with the lanes as Liberty. In the
slow session that is ``u_spine.u_dealer.dealt_mark[6][11]`` at 470.2 ps, the mean of 9,645
registers, and in the fast one a register at 289.5 ps. The 40 ps margin left
``flow/top/cts.tcl`` and ``flow/top/route.tcl``, which now repair input hold against the
constraints alone. Built from commit e96a952 (``make finish-top``, 8 threads), judged with
``signoff run signoff/tsu.toml --only timing``, ``make flat-timing`` and ``make
hold-top-routed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release-1.0)
     - After
   * - Setup, SS, sign-off
     - +26.2 ps
     - +33.8 ps
   * - ``s_axis_query_tkeep[31]`` to ``data_out[72]``, SS
     - +26.2 ps, five hold cells (308 ps)
     - +231.1 ps, two hold cells (100 ps)
   * - Hold, SS and FF, sign-off
     - +27.0 ps, +7.8 ps
     - +15.4 ps, +8.0 ps
   * - Hold buffers of the top's cells outside the lanes
     - 9.01%
     - 7.01% (8,292 cells, 545.2 µm²)
   * - SLVT share of the same cells
     - 12.67%
     - 12.48%
   * - Flat timing, func, setup SS, hold SS and FF
     - +37.9, +19.2, +3.2 ps
     - +27.8, +15.2, +3.2 ps

The worst sign-off setup path is now ``m_axi_rid[7]`` to
``u_spine.u_node_ret.lane_hit[4]``, and the worst FF hold ``m_axi_rdata[85]`` to
``u_spine.u_node_ret.beat_bank[85]`` at +8.0 ps, against the constraints' own input
minimum. The ``tkeep[31]`` path figure is from an OpenSTA session on the top with the lane's
slow Liberty and sign-off's SS parasitics. The flat setup at SS fell by 10.1 ps because the
reference moved about 30 ps later.

.. code-block:: text

   setup/func/SS 0.033826 ns (at least 0), m_axi_rid[7] to u_spine.u_node_ret.lane_hit[4]$_SDFF_PP0_/D
   hold/func/FF 0.007984 ns (at least 0), m_axi_rdata[85] to u_spine.u_node_ret.beat_bank[85]$_DFF_P_/D
   hold buffers: 8292 cells, 545.2 um2, 7.01% of 7780.4 um2 of cells, limit under 10%: PASS
   flat: clk ports timed from u_spine.u_dealer.dealt_mark[6][11]$_DFFE_PP_/CLK, 470.2 ps, the mean over 9645 top registers
