eco-repair-1: the repair path of the top's routing ECO on added loads
=====================================================================

The top's routing ECO (``make eco-top``) reads the routed top and sign-off's SS and FF
parasitics, takes the nets that its slew, capacitance and fanout report names, repairs
those alone with every other net held, legalizes the new and resized cells, reroutes the
touched nets and writes ``8_1_eco``. Until this run it had only met tops without
violations, which it keeps unchanged (run release-1.1), so its repair path had never run
(DR-29). This run gave it a copy of the release 1.1 top with violations made on purpose.
The ECO buffered all five loaded nets, and sign-off's timing checks pass on the result.

Bad input
---------

The copy is a clone of commit e0fc22f with a copy of the build folder. Its routed top is
the one of release 1.1 (DEF checksum ``83a88491f1f57bb6``), and ``make THREADS=4
finish-top`` found every stage current and ran nothing. The generator
``tests/cases/eco_top/add_loads.tcl`` picks in each of five spine units the first flop
output, by flop name, that drives two to four gates and no port, lane or scan input. It
places INVx13 inverters (7.2 fF input each) beside the flop with open outputs, five or eight
per net, and legalizes them alone. The inverters on the fenced ``u_grant_middle`` flop join
its fence. It then reroutes the five nets incrementally, refills the rows, writes
``8_final.odb``, ``.def`` and ``.v`` over the copy, extracts ``8_final.spef``, and fails if
a loaded net still meets the 320 ps limit. It runs with the router command that
``tools/tools.mk`` sets as ``PNR``, at four threads:

.. code-block:: sh

   LAYOUT_COPY=build/tsu/layout $PNR tests/cases/eco_top/add_loads.tcl

It took 18 s and reported 0 router violations, before and after fill. The copy's GDS was
then merged by hand with the finish stage's merge command. The generator as kept gives the
same DEF and netlist byte for byte when run again on a fresh copy of the release top. With one inverter
per net it fails as it should (slews of 112 to 162 ps, "5 of 5 loaded nets meet the slew
limit").

.. list-table::
   :header-rows: 1

   * - Net
     - Flop (QN)
     - Inverters
     - Slew at QN, SS (ps): release, loaded, after the ECO
     - Setup slack at QN (ps): release, loaded, after the ECO
     - ECO buffer
   * - ``_06535_``
     - ``u_spine.u_status_sync.dst_data[5]``
     - 5
     - 74.0, 499.6, 23.3
     - +9,652.1, +9,407.7, +9,523.6
     - ``load_slew38222``, BUFx2
   * - ``_09138_``
     - ``u_spine.u_config_sync.acknowledge``
     - 5
     - 36.7, 471.2, 22.2
     - +525.9, +298.2, +399.2
     - ``load_slew38225``, BUFx2
   * - ``_08410_``
     - ``u_spine.u_node_arb.fill[0][0]``
     - 5
     - 31.4, 464.3, 22.2
     - +646.3, +391.1, +497.1
     - ``load_slew38224``, BUFx2
   * - ``_07824_``
     - ``u_spine.u_query_in.batch_beats[0]``
     - 8
     - 27.8, 728.2, 23.9
     - +565.0, +184.7, +411.1
     - ``load_slew38223``, BUFx3
   * - ``_03458_``
     - ``u_spine.u_result_merge.u_grant_middle.q[2]``
     - 8
     - 87.9, 767.8, 162.8
     - +427.4, +71.2, +381.9
     - ``load_slew38226``, BUFx3, in fence ``stage_c12``

The per-net figures come from a session of the router on each database (release top,
loaded copy, ECO result) with the SS and FF parasitics of the matching sign-off run
(the release's own, then the two runs below). The slack is the worst setup slack through
the flop's output.

Sign-off before the ECO
-----------------------

``signoff run signoff/tsu.toml --only timing -j 8`` on the loaded copy failed on the
electrical check alone. Setup and hold did not move, because no loaded net lies on a
worst path.

.. code-block:: text

   FAIL  electrical   1 of 13 items passed, 155 s
           fail slew/func/SS: 46 pins over; worst extra_load__03458__7/A 0.7685 ns (at most 0.32), extra_load__03458__6/A 0.7685 ns (at most 0.32)
           fail capacitance/func/SS: 2 pins over; worst u_spine.u_result_merge.u_grant_middle.q[2]$_DFF_P_/QN 63.15 fF (at most 46.08), u_spine.u_query_in.batch_beats[0]$_DFF_P_/QN 59.77 fF (at most 46.08)
           fail slew/func/FF: 22 pins over; worst extra_load__03458__7/A 0.4178 ns (at most 0.32), extra_load__03458__6/A 0.4178 ns (at most 0.32)
           fail capacitance/func/FF: 3 pins over; worst u_spine.u_result_merge.u_grant_middle.q[2]$_DFF_P_/QN 75.22 fF (at most 46.08), u_spine.u_query_in.batch_beats[0]$_DFF_P_/QN 71.84 fF (at most 46.08)
   PASS  slack        39 of 39 items passed, 156 s
   figures: period_ns=1 setup_slack_ns=0.033826 hold_slack_ns=0.007984 timed_endpoints=51932 exceptions=19 excepted_endpoints=206 max_delays_ns=11
   SIGNOFF FAIL tsu (not signed off): 7 passed; failed: electrical; not run: ...

The shift mode gave the same electrical lines. The 46 slew pins are the five flop outputs
and all their loads, old and new.

The ECO
-------

``make THREADS=8 eco-top TOP_ECO_PARASITICS=`` with that run's parasitics folder took 33 s,
the GDS merge included:

.. code-block:: text

   eco: before, 50 limit violations on sign-off's wires, worst extra_load__03458__7/A at 768.0 against 320.0
   eco: before, on sign-off's wires, worst slack 31.4 ps, TNS 0.0 ps, worst hold 17.0 ps at SS and 8.7 ps at FF
   eco: 5 nets hold the 50 violations
   eco: repairing 5 nets, such as _03458_
   eco: 5 cells new, resized or moved, 10 nets to reroute
   eco: cell load_slew38222 (BUFx2_ASAP7_75t_L)
   eco: cell load_slew38223 (BUFx3_ASAP7_75t_L)
   eco: cell load_slew38224 (BUFx2_ASAP7_75t_L)
   eco: cell load_slew38225 (BUFx2_ASAP7_75t_L)
   eco: cell load_slew38226 (BUFx3_ASAP7_75t_L)
   eco: 0 DRC violations after rerouting 10 nets
   eco: 0 DRC violations with fill
   eco: after, 4 limit violations on extracted wires, worst u_spine.u_node_ret.beat_bank[507]$_DFF_P_/D at 337.1 against 320.0
   eco: after, on extracted wires, worst slack 22.5 ps, TNS 0.0 ps, worst hold 19.0 ps at SS and 9.1 ps at FF

The repair found 5 slew and 2 capacitance violations at the drivers and put in one buffer
on each net, with no resizing. The rerouted nets are the five named ones and the five
buffer outputs, ``net37973`` to ``net37977``. The buffers came out legal where the repair put them, and the detailed
placement moved nothing (0.0 µm). The buffer of ``_03458_`` joined the fence group
``stage_c12`` by itself. On four nets the buffer took every load. On ``_03458_`` it took
seven inverters, and the flop kept two gates and one inverter. The added inverters stayed
in the design.

The 4 violations after the ECO are not new. They are the D pins of
``u_spine.u_node_ret.beat_bank[507]``, ``[434]``, ``[500]`` and ``[214]`` at 321.1 to
337.1 ps on the flow's own extraction, the same four as in the release top's finish report.
On sign-off's extraction the worst of them is 288.6 ps. The before count of 50 is the 46
slew pins and 4 capacitance pins at the worse corner, one more than sign-off's 3 at FF
(``u_spine.u_config_sync.acknowledge``, 46.2 fF in the ECO's session).

``make check-eco-top`` failed on this result, as it must on a changed top:

.. code-block:: text

   eco: the ECO changed the routed top, so the signed-off database is not the final one

Sign-off after the ECO
----------------------

``8_1_eco.def``, ``.odb``, ``.v``, ``.spef`` and ``8_1_eco.gds`` were copied over the
copy's ``8_final`` files and ``final.gds``, and the timing group ran again:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        39 of 39 items passed, 158 s
   PASS  corners      11 of 11 items passed, 158 s
   PASS  clocks       16 of 16 items passed, 744 s
   PASS  constrained  19 of 19 items passed, 744 s
   PASS  exceptions   3 of 3 items passed, 744 s
   PASS  sdc          21 of 21 items passed, 745 s
   SIGNOFF PARTIAL tsu (not signed off): 8 passed; not run: ...

``make eco-top`` on the parasitics of this run then found nothing to repair ("eco: before,
0 limit violations on sign-off's wires, worst none") and kept the top unchanged.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off timing group
     - Loaded copy, before the ECO
     - After the ECO
   * - Electrical items
     - 1 of 13 pass
     - 13 of 13 pass
   * - Slew, func, SS
     - 46 pins over, worst 768.5 ps
     - 0 over, worst 288.6 ps (``beat_bank[434]`` D)
   * - Slew, func, FF
     - 22 pins over, worst 417.8 ps
     - 0 over, worst 250.1 ps
   * - Capacitance, func, SS
     - 2 pins over, worst 63.15 fF
     - 0 over, worst 13.13 fF of 23.04 fF
   * - Capacitance, func, FF
     - 3 pins over, worst 75.22 fF
     - 0 over, worst 13.24 fF
   * - Setup, func, SS
     - +33.8 ps
     - +33.8 ps
   * - Hold, func, SS and FF
     - +15.4 ps, +8.0 ps
     - +15.4 ps, +8.0 ps
   * - Timed endpoints
     - 51,932
     - 51,932

The after column equals release 1.1's figures in every row.

Weaknesses and what was not run
-------------------------------

- The drivers are scan flops, which the flow's dont-use list keeps from resizing, so the
  ECO could only buffer. Its resizing path is still untried.
- The stage exits with success whatever violations are left after the repair, and its after
  line counts them on the flow's extraction, where four pins of the release top already
  fail. Only the next sign-off run tells whether the repair held.
- The repair warned (RSZ-9430) that ``rebuffer440/Y``, on a held net, is inside the 10%
  slew margin. The net is not named by the limit report and was left alone.
- The added inverters have open outputs. Real loads would be logic, and sign-off's
  structure check would flag these.
- Only sign-off's timing group ran on the copy. Routing, antenna, DRC, LVS, structure,
  equivalence, gate simulation, power and IR were not run on the ECO's result, and no
  equivalence check proved its netlist against the release netlist.
