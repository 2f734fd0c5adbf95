eco-status-1: the drop flag on the routed top of release 1.2
============================================================

``make eco-status`` adds the drop flag of the status copy to ``9_errors.odb`` of release 1.2
and writes ``10_status``. This record covers the rounds of the stage in the working tree on
top of commit 239c168, each judged by the stage's own lines, by ``make check-eco-status``
and, from the second round on, by sign-off of ``tsu_status`` with ``--only`` in folders of
their own. The rounds that changed the shared steps rebuilt ``9_errors`` first, and its DEF
kept release 1.2's checksum, c15c6ae727ecd286. The release run of the final stage is runs/release-1.3.rst.

Rounds
------

The first round placed the flag and its cone at the middle of the receivers, legalized them
alone, and routed the 21 new and touched nets with the wires of 7,044 neighbouring nets held
as special wires. The router could not move those wires, and two new cells sat under M2
wires of nets that stay:

.. code-block:: text

   violation type: Short
           srcs: net:net11510 inst:u_spine.u_status_sync.drop$_DFFE_PP_
           bbox = (337.4050, 219.4200) - (337.9730, 219.4380) on Layer M2
   [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The new cells, and the cells that repair adds, are now put on the nearest sites where M1, V1
and M2 are clear of other nets' wires by one track, and where no other cell stands. The
second round routed 20 nets with no marker and no rewired neighbour, and sign-off of its
placement, frozen cells, routing, slew and timing passed.

Its setup slack at SS was +33.7 ps against release 1.2's +33.8 ps, on the same path, from
``m_axi_rid[7]`` to ``u_node_ret.lane_hit[4]``. The path's cells and wires are unchanged. Its
input delay counts from the port reference, the register nearest the mean clock arrival, and
that moved from ``u_dealer.queue_head[7][0]`` (509.7 ps at SS) to ``u_dealer.received[6][6]``
(509.8 ps):

.. code-block:: text

   -                    0.0248    0.0016    0.5097 ^ u_spine.u_dealer.queue_head[7][0]$_DFFE_PP_/CLK
   +                    0.0259    0.0018    0.5098 ^ u_spine.u_dealer.received[6][6]$_DFF_P_/CLK
   -                                        0.0338   slack (MET)
   +                                        0.0337   slack (MET)

The cause was the clock input net, which had gained 3.5 aF. The flag's cone took
``test_mode`` behind its port buffer, and the buffered net, rerouted, ran beside the clock's
trunk from the pin (6 aF of new coupling). The next rounds made each new connection local:

- A copied gate whose inputs are the same nets as those of a start cell of the same function
  is dropped, and its loads take that cell's output. The cone's ``test_mode`` inverter, its
  reset AND and its request inverter now share frozen cells, and the copy touches no net of
  ``test_mode``.
- Each remaining input takes the nearest copy of its signal behind buffers or two inverters.
  The acknowledge now comes from the frozen cone's own double inversion beside the flag.
- Each take term is gated on the A input whose driver is nearer the receivers, beside that
  driver.
- The flag takes the nearest ``clk_reg`` leaf that clocks receivers, in place of the leaf of
  release 1.2's new bits on the far side of the trunk.
- The flag takes the scan enable copy that spans least with its pin.

These cut the stage from 11 cells and 21 nets to 7 cells and 14 nets, and the clock input
net's gain to 0.2 aF. The port reference stays ``received[6][6]``, and setup stays at
+33.742 ps against +33.821 ps. The flag's output must cross the trunk to reach release 1.2's
AO21 on its east side, so some change to the clock net's capacitance remains. Hold is
unchanged at +15.7 ps (SS) and +8.7 ps (FF).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First round
     - Final round
   * - Cells added
     - 11
     - 7 (the flag, its AO21, two inverters, an AND2 and the two load gates)
   * - Cells moved, removed or resized
     - 0
     - 0
   * - Nets routed
     - 21, with 2 shorts
     - 14, with 0 markers
   * - Neighbouring nets held
     - 7,044
     - 4,186
   * - Rewired nets that kept their connections (``make check-eco-status``)
     - not run
     - 0
   * - Setup at SS, sign-off
     - not run (second round +33.7 ps)
     - +33.742 ps
   * - Hold at SS and FF, sign-off
     - not run (second round +15.7 and +8.7 ps)
     - +15.7 and +8.7 ps
   * - ``make eq-status``, ``make check-scan-status``
     - not run (second round PASS)
     - PASS, chain 39 has 160 flops
