record-1.4: whole sign-off runs of the release 1.4 configurations
=================================================================

These runs sign off the three new configurations of release 1.4 in the working tree, to
commit their record rows ahead of the release run. They ran on the build of commit 278289e,
whose stages up to ``10_status`` kept their released checksums (lane cb0cc91242afc7b1,
``9_errors`` c15c6ae727ecd286, ``10_status`` d6116fd17fe7e0ee), with the version bench, its
faults and the CI change in the working tree as they were then committed in 55bd2b5 and
d511b32. One whole sign-off ran at a time:

.. code-block:: sh

   signoff run signoff/tsu_lane_spares.toml --record -j 7
   signoff run signoff/tsu_spares.toml --record -j 12
   signoff run signoff/tsu_version.toml --record -j 9

.. code-block:: text

   SIGNOFF PASS tsu_lane_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tsu_spares (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL tsu_version (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, record

A first lane run with ``--release --record`` stopped at once, since the command writes the record
in a run of its own. An earlier lane run of the same DEF with ``--release`` passed 29 checks and
failed only the record check, which had no row yet.

The two tops fail on the IR check alone, which reads 2.0931% (VDD, 14.7 mV at ``u_lane2``) and
2.1727% (VSS, 15.2 mV at ``u_lane7``), as for the earlier tops. Their rows in ``signoff/pending``
were added after these runs, with these figures and with the shares at the landings:

.. code-block:: text

   Rail     Lane %    Top %    Sum %  Result
   VDD       0.278    1.285    1.563  pass
   VSS       0.312    1.167    1.479  pass

``make ir-spread`` and ``make ir-share`` gave the same table on ``11_spares`` (with the power of
the ``tsu_spares`` run) and on ``12_version``. The lane's VDD share is 0.278% against 0.322% in
release 1.1, at another worst point (``u_walk.u_level_0.u_macro_clock1447``). The cause of that
change was not examined.

Frozen, goals and faults
------------------------

.. code-block:: text

   tsu_lane_spares  frozen: netlist, placement, clock_tree, pins, pin_order, outline 0 changes,
                    M1 to M5 with 560 spares and 70 tie nets excepted; cells_added 560
   tsu_spares       frozen: netlist, placement, clock_tree, pins, outline and M1 to M9 0 changes
                    outside spare_*; cells_added 582, moved, removed and resized 0
   tsu_version      frozen: base_layers 0 changes, pins 0, outline 0; cells added, moved,
                    removed and resized 0

The six faults of the version copy were caught, five by the messages of the new checks and
``version_commit_drop`` first by the workload's stall. Its ``core_reset`` run gives the direct
commit check's message, which the fault's ``says`` names:

.. code-block:: text

   ERROR in cycle 1675: commit held across a core reset: no beat was taken in the 16 cycles
     after the core reset ended, so the commit was not applied

Mutants of ``tsu_version``: 29 of 30 caught over all lines (96.7%, one proved equivalent, two
set aside) and 18 of 20 in control (90%). Coverage: 99.8% of lines (1,204 of 1,206) and of branches (488 of
489); lines 437 and 438 of ``tsu_result_merge.sv`` and the branch at line 437 were not reached.
The mutant check passed its limits with three survivors, none in the new lines:
``u_lane3.res_pending`` stuck at 0 (``tsu_lane.sv:205``), and ``state == WALK`` stuck at 1 in the
logic of ``read_issue`` and of ``level_end`` (``tsu_lane_walk.sv:273`` and ``:223``). These are
listed as misses, since no test was added for them in this release.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (10_status)
     - 11_spares
     - 12_version
   * - Setup at SS
     - +33.7 ps
     - +36.0 ps
     - +33.1 ps
   * - Hold at SS and FF
     - +15.7 and +8.7 ps
     - +17.9 and +7.9 ps
     - +14.9 and +8.7 ps
   * - Worst slew at SS
     - 288.6 ps
     - 288.6 ps
     - 288.6 ps

The worst setup path is the same in all three, from ``m_axi_rid[7]`` to ``lane_hit[4]``, with its
capture clock at 1454.1 to 1454.2 ps. Its input delay counts from the register nearest the mean
clock arrival, which the tie wires' coupling to the clock nets moved by fractions of a
picosecond, so the nearest register changed: ``received[6][6]`` at 509.8 ps, ``held_data[26]``
at 507.6 ps, ``u_column3.data_out[53]`` at 510.5 ps. The FF hold of ``11_spares`` is on
``m_axi_rdata[85]`` to ``beat_bank[85]``, whose reference moved from ``stray_count[1]`` at
277.7 ps to ``g_entry[4].stored[76]`` at 276.9 ps. The changes in setup (-0.6 ps) and hold
(-0.8 ps at FF on ``11_spares``) are these moves of the port reference. ``12_version`` is back at
+8.7 ps at FF.

The lane's setup at SS is +93.8 ps and its hold at FF +3.7 ps (+3.6 ps in release 1.1).

Scripts on the working-tree build
---------------------------------

.. code-block:: text

   flat: func slow worst slack 29.8 ps, TNS 0.0 ps, worst hold 17.4 ps
   flat: func fast worst slack 223.9 ps, TNS 0.0 ps, worst hold 3.3 ps
   flat timing: PASS
   taps SS: spread 10.0 ps, limit 20 ps: PASS
   taps FF: spread 8.1 ps, limit 20 ps: PASS
   hold buffers: 8298 cells, 545.6 um2, 6.98% of 7819.6 um2 of cells, limit under 10%: PASS
   hold buffers with spares: 8364 cells, 549.4 um2, 6.97% of 7885.9 um2 of cells, limit under 10%: PASS
   hold: SLVT 6852 of 55169 cells, 12.42%, limit 35%: PASS
   scan tsu: PASS
   spares: every self-test passed on 9_spares and 11_spares
   spares: every check passed on 9_spares and 11_spares

The reset, reset-pin and node-return checks of the version copy passed (``make checks-version``).

A spare flop in use
-------------------

``make spare-flop-case`` clocked ``spare_g23_sdfh_0`` from ``spare_g23_leaf``, driven from
``clock_pad22148``, the parent of the ungated leaf ``clock_pad22617`` 1.3 µm away, loaded it with
the next state of ``outstanding[417]`` and stitched it ahead of ``outstanding[449]`` through
``spare_g23_hold_0`` and ``_1``, with 10 nets routed and no cell changed. ``make
spare-flop-timing`` (``signoff run ... --only timing``) passed every timing group in both modes
at SS, TT and FF: worst setup +33.9 ps, worst hold +7.9 ps (FF), both on port paths outside the
change. At the stage's own extraction the spare's D has +40.2 ps of hold at FF, its SI +21.6 ps,
and the hop to the successor +37.6 ps.

What was not run
----------------

- The release run from a clean checkout (``make signoff``, ``--release`` on the lane, ``make
  handoff``) and DRC seeds 2 and 3 on its GDS. The DRC of these runs used the default seed
  (548 of 2,738 windows at the top, 47 of 234 in the lane).
- ``make version-bench-long`` (scan shift of the version copy and the five coincident-edge tests).
