Runs
====

The table has one row for each run that reached a stage worth recording. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs, and the specification's
uncertainty. Until the clock tree is built, clocks are ideal and wires are estimated, and
placed figures are therefore estimates. Figures that rest on the SRAMs' typical-only Liberty are
estimates as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `synth-1 <synth-1.rst>`_
     - ae5759b
     - tsu_lane
     - synthesis, COMPARE_WIDTH 4
     - +6.7 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 24,019 cells, 7,535 flops
   * - `synth-1 <synth-1.rst>`_
     - ae5759b
     - tsu_lane
     - synthesis, COMPARE_WIDTH 2 (trial)
     - +4.1 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 20,431 cells, 7,034 flops
   * - `synth-1 <synth-1.rst>`_
     - ae5759b
     - tsu (spine, lanes as blocks)
     - synthesis
     - +1.0 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 34,163 cells, 16,039 flops
   * - `lane-place-1 <lane-place-1.rst>`_
     - ae5759b
     - tsu_lane
     - global placement with scan
     - +84.2
     - 0
     - not timed
     - not routed
     - not routed
     - 12,214 um2, 57% of the core
   * - lane-place-2
     - dee1afa
     - tsu_lane
     - global placement with scan, after the root-level compare fix
     - +64.0
     - 0
     - not timed
     - not routed
     - not routed
     - 24,137 cells at synthesis
   * - `top-place-1 <top-place-1.rst>`_
     - 1e379da
     - tsu (spine, lanes as blocks)
     - global route
     - -127.8 (placed), -841 (global route)
     - -3,590 (placed)
     - not timed
     - 641,559 tracks, 11.8% of the die
     - not routed
     - 663.984 x 332.640 um
   * - `lane-route-1 <lane-route-1.rst>`_
     - 2d1b0cf
     - tsu_lane
     - routed, filled, GDS and views
     - +73.6
     - 0
     - +3.1
     - 1 to 2 tracks at global route
     - 0
     - 174.528 x 129.600 um, 58.5% placed
   * - `top-place-2 <top-place-2.rst>`_
     - 2d1b0cf
     - tsu (spine, lanes as blocks)
     - global route
     - -28.7 (placed), -3.3 (global route)
     - -107.1 (placed)
     - not timed
     - 352 tracks, 0.0% of the die
     - not routed
     - 733.104 x 367.200 um
   * - `lane-signoff-1 <lane-signoff-1.rst>`_
     - 2d1b0cf
     - tsu_lane
     - whole sign-off run
     - +93.7
     - 0
     - +3.1 (FF)
     - n/a
     - 1 (V0.M1.AUX.3)
     - 22,619 um2 die, 5,006 um2 of cells
   * - `top-cts-1 <top-cts-1.rst>`_
     - f74f70e
     - tsu
     - H-tree and clock tree, repaired
     - +15.7
     - 0
     - +5.9 (FF)
     - not routed
     - not routed
     - hold buffers 4.19% of cells
   * - `top-route-1 <top-route-1.rst>`_
     - ff1f65e
     - tsu
     - routed, filled, GDS
     - +38.0 (top alone), +50.8 (flat)
     - 0
     - +8.5 (FF, top alone), +3.1 (FF, flat)
     - 707 tracks at global route
     - 0
     - 733.104 x 367.200 um
   * - `flat-1 <flat-1.rst>`_
     - ff1f65e
     - tsu with eight lane netlists
     - flat timing, both modes
     - +50.8 (func SS)
     - 0
     - -232.8 (shift SS), +3.1 (func FF)
     - n/a
     - n/a
     - 349,257 cells
   * - `top-signoff-1 <top-signoff-1.rst>`_
     - ff1f65e
     - tsu
     - whole sign-off run (drc not recorded)
     - met in func; hold fails in shift
     - 0
     - -251.7 (shift SS)
     - n/a
     - not recorded
     - 733.104 x 367.200 um
   * - `lane-route-2 <lane-route-2.rst>`_
     - ebbdbb2
     - tsu_lane
     - routed from M2, filled, GDS and views
     - +72.0
     - 0
     - +3.2
     - 2 tracks at global route
     - 0
     - 174.528 x 129.600 um, 58.5% placed
   * - `top-route-2 <top-route-2.rst>`_
     - ebbdbb2 (RTL of ff1f65e)
     - tsu
     - routed, filled, GDS
     - +27.0
     - 0
     - +16.1 (SS), +8.3 (FF)
     - 663 tracks at global route
     - 0
     - 733.104 x 367.200 um
   * - `top-route-3 <top-route-3.rst>`_
     - 118d3f8
     - tsu
     - routed, filled, GDS
     - +33.5
     - 0
     - +21.7 (SS), +6.3 (FF)
     - 444 tracks at global route
     - 0
     - 733.104 x 367.200 um, 25,183 spine cells
   * - `flat-2 <flat-2.rst>`_
     - 41b7934
     - tsu with eight lane netlists
     - flat timing, both modes
     - +50.6 (func SS)
     - 0
     - +2.5 (SS), +3.2 (FF), both modes
     - n/a
     - n/a
     - 330,995 cells
   * - `lane-signoff-2 <lane-signoff-2.rst>`_
     - 5153220
     - tsu_lane
     - whole sign-off run
     - +93.8 (SS)
     - 0
     - +3.6 (FF)
     - n/a
     - 0 judged
     - SIGNOFF FAIL on gatesim (all-ones start)
   * - `lane-signoff-3 <lane-signoff-3.rst>`_
     - bb85ec0
     - tsu_lane
     - whole sign-off run
     - +93.8 (SS)
     - 0
     - +3.6 (FF)
     - n/a
     - 0 judged
     - SIGNOFF PASS
   * - `flat-3 <flat-3.rst>`_
     - 2b613d4 (first rebuild without the margin)
     - tsu with eight lane netlists
     - flat timing, both modes
     - +64.4 (func SS)
     - 0
     - -21.9 (SS), 0.0 (FF)
     - n/a
     - n/a
     - fail on read-port input hold
   * - `top-route-4 <top-route-4.rst>`_
     - 2b613d4
     - tsu
     - routed, filled, GDS and views
     - +42.9
     - 0
     - +27.1 (SS), +8.8 (FF)
     - 464 tracks at global route
     - 0
     - 733.104 x 367.200 um, hold buffers 8.08%
   * - `flat-3 <flat-3.rst>`_
     - 2b613d4
     - tsu with eight lane netlists
     - flat timing, both modes
     - +67.6 (func SS)
     - 0
     - +19.2 (SS), +3.2 (FF), both modes
     - n/a
     - n/a
     - pass
   * - `top-signoff-2 <top-signoff-2.rst>`_
     - 2b613d4
     - tsu
     - whole sign-off run, stopped in drc
     - met at all corners
     - 0
     - met at all corners
     - n/a
     - not finished
     - fails electrical (2 slew pins) and ir (12.7%)
   * - `ir-1 <ir-1.rst>`_
     - 53f581e, M9 changed in a scratch copy
     - tsu
     - power and IR drop only
     - +39.0 (flow)
     - 0
     - n/a
     - 616 tracks at global route
     - 0
     - IR 6.44% (VDD), 5.25% (VSS) against 1.4%
   * - `signoff-1 <signoff-1.rst>`_
     - 53f581e (layout of e343a9a)
     - tsu_lane and tsu
     - make signoff from a clean checkout
     - +93.8 (lane), +64.8 (top), SS
     - 0
     - +3.6 (lane), +7.9 (top), FF
     - 2 (lane), 475 (top) tracks at global route
     - 0 (lane), 735 judged (top)
     - lane SIGNOFF PASS; top SIGNOFF FAIL on drc and electrical, ir open
   * - `slew-1 <slew-1.rst>`_
     - cac82b3
     - tsu
     - routing ECO on a copy of the routed top of signoff-1
     - +45.0 (flow), +52.1 (sign-off extraction)
     - 0
     - +8.6 (FF)
     - n/a
     - 0
     - slew misses 6 to 0 on sign-off's extraction
   * - `taps-1 <taps-1.rst>`_
     - fc6f48f
     - tsu
     - tree rebuilt and routed on a copy of the top of signoff-1
     - +36.5
     - 0
     - +8.9 (FF)
     - 664 tracks at global route
     - 0
     - tap spread 13.4 ps (SS), 10.3 ps (FF)
   * - `ir-2 <ir-2.rst>`_
     - 99d23c6
     - tsu
     - routed, sign-off power and IR only
     - +25.8
     - 0
     - +5.9 (FF)
     - 639 tracks at global route
     - 0
     - IR 2.51% (VDD), 2.66% (VSS) in sign-off; 1.04% and 1.28% spread
   * - `signoff-2 <signoff-2.rst>`_
     - 10ac23d (lane), 05661ed (top layout)
     - tsu_lane and tsu
     - sign-off and every script, level by level in the working checkout
     - +93.8 (lane), +26.2 (top), SS
     - 0
     - +3.6 (lane), +7.8 (top), FF
     - 785 tracks at global route (top)
     - 0 (lane), 0 judged (top)
     - lane SIGNOFF PASS; top SIGNOFF OPEN on the IR check's 'tool:' rows; IR 0.81% and 0.99% spread
   * - `drc-1 <drc-1.rst>`_
     - 641fdce
     - tsu_lane and tsu
     - drc alone with further seeds on the final GDS of each level
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged (seeds 2 and 3 at each level)
     - lane 89 of 234 windows over three seeds; top 1,090 of 2,738 over three seeds
   * - `release-1.0 <release-1.0.rst>`_
     - 187815a
     - tsu_lane and tsu
     - make signoff from a clean checkout (lane at the release bars), make handoff
     - +93.8 (lane), +26.2 (top), SS
     - 0
     - +3.6 (lane), +7.8 (top), FF
     - 791 tracks at global route, 788 after repair (top)
     - 0 (lane), 0 judged (top)
     - lane SIGNOFF PASS with --release; top SIGNOFF OPEN on the IR check's 'tool:' rows, and SIGNOFF FAIL on them alone with --release; IR 0.813% and 0.987% spread
   * - `ir-4 <ir-4.rst>`_
     - 5c44711
     - tsu_lane and tsu
     - routed top with stacks across the bus bands; power and IR of both levels
     - +34.3 (top, flow, SS)
     - 0
     - +8.6 (top, flow, FF)
     - 646 tracks at global route, 665 after repair (top)
     - 0 router violations (top)
     - IR 0.322% and 0.312% (lane at the landings), 1.285% and 1.167% (top at the landings); the sign-off check's 0.757% and 0.943% left the lanes' power out
   * - `top-route-5 <top-route-5.rst>`_
     - e96a952
     - tsu
     - routed, sign-off timing, flat timing, hold buffers
     - +33.8 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - 832 tracks at global route, 803 after repair
     - 0 router violations
     - hold buffers 7.01%, SLVT 12.48% of the top's cells outside the lanes
   * - `random-start-1 <random-start-1.rst>`_
     - 8ac6634
     - tsu_lane and tsu
     - bench from random starts, equivalence of the unchanged netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 100 of 100 random starts pass, 3 of 13 failed before
   * - `release-1.1 <release-1.1.rst>`_
     - a023de5, 9621155
     - tsu_lane and tsu
     - make signoff from a clean checkout with the release criteria at both levels, make handoff, make signoff again with the IR rows listed
     - +93.8 (lane), +33.8 (top), SS
     - 0
     - +3.6 (lane), +8.0 (top), FF
     - 832 tracks at global route, 803 after repair (top)
     - 0 (lane), 0 judged (top)
     - lane SIGNOFF PASS with --release; top SIGNOFF FAIL with --release on the IR check alone; IR shares 1.607% and 1.479% of 2% at the landing points
   * - `eco-repair-1 <eco-repair-1.rst>`_
     - e0fc22f
     - tsu
     - copy of the release 1.1 top with five flop outputs loaded, make eco-top, sign-off timing before and after
     - +33.8 (sign-off, SS, before and after)
     - 0
     - +8.0 (sign-off, FF)
     - n/a (10 nets rerouted incrementally)
     - 0 router violations
     - 46 slew and 2 capacitance pins over at SS before the ECO, 0 after; 5 buffers added
   * - `eco-errors-1 <eco-errors-1.rst>`_
     - 8251975 to d529d4f
     - tsu
     - rounds of the ERRORS ECO on the routed release 1.1 top, sign-off with --only
     - +33.8 (sign-off, SS)
     - 0
     - +8.7 (sign-off, FF)
     - n/a (308 nets routed by the stage)
     - 0 router violations
     - 250 cells added (667 in the first round), none moved, removed or resized; top cells 7,815.4 um2
   * - `release-1.2 <release-1.2.rst>`_
     - d529d4f
     - tsu_lane and tsu_errors
     - make signoff from a clean checkout, lane sign-off with --release, two more DRC seeds on the top, make handoff
     - +93.8 (lane), +33.8 (top), SS
     - 0
     - +3.6 (lane), +8.7 (top), FF
     - as release 1.1 (the ECO routes incrementally)
     - 0 (lane), 0 judged (top)
     - lane SIGNOFF PASS with --release; top SIGNOFF FAIL on the record check (no row yet) with IR open; 250 cells added by the ECO
   * - `eco-status-1 <eco-status-1.rst>`_
     - 239c168 and the working tree
     - tsu
     - rounds of the status-copy ECO on the routed release 1.2 top, sign-off with --only
     - +33.7 (sign-off, SS)
     - 0
     - +8.7 (sign-off, FF)
     - n/a (14 nets routed by the stage, 4,186 neighbours held)
     - 0 router violations
     - 7 cells added (11 in the first rounds), none moved, removed or resized; 0 rewired nets
   * - record-1.3 (in `release-1.3 <release-1.3.rst>`_)
     - 1fcf414
     - tsu_lane and tsu_status
     - lane sign-off, then a whole top sign-off with --record in a clean clone, for the record row
     - +93.8 (lane), +33.7 (top), SS
     - 0
     - +3.6 (lane), +8.7 (top), FF
     - as release 1.1 (the ECOs route incrementally)
     - 0 (lane), 0 judged (top)
     - lane SIGNOFF PASS; top SIGNOFF FAIL on IR (no rows yet) and one fault whose command missed it; 15 figures recorded
   * - `release-1.3 <release-1.3.rst>`_
     - a53cf3d
     - tsu_lane and tsu_status
     - make signoff from a clean checkout with the lane under --release, two more DRC seeds on the top, make handoff
     - +93.8 (lane), +33.7 (top), SS
     - 0
     - +3.6 (lane), +8.7 (top), FF
     - as release 1.1 (the ECOs route incrementally)
     - 0 (lane), 0 judged (top, three seeds)
     - lane SIGNOFF PASS with --release; top SIGNOFF OPEN on IR alone (31 passed); make signoff PASS; 7 cells added by the ECO
   * - `spares-1 <spares-1.rst>`_
     - 3dc6ef4 and the working tree
     - tsu_lane and tsu
     - rounds of the lane and top spare stages and of the VERSION stage in metal
     - +72.0 (lane), +31.1 (top), stage extraction, SS
     - 0
     - +3.3 (lane), +3.6 (top), stage extraction, FF
     - n/a (70, 72 and 80 nets routed with every other net held)
     - 0 router violations
     - 560 and 582 spares added, 0 cells changed by VERSION; 0 rewired nets in the final rounds (119 in the first top round)
   * - `record-1.4 <record-1.4.rst>`_
     - 278289e and the working tree
     - tsu_lane_spares, tsu_spares and tsu_version
     - whole sign-off runs with --record of the three new configurations, and the spare flop copy's timing
     - +93.8 (lane), +36.0 (11_spares), +33.1 (12_version), SS
     - 0
     - +3.7 (lane), +7.9 (11_spares), +8.7 (12_version), FF
     - as release 1.1
     - 0 (lane), 0 judged (top)
     - lane SIGNOFF PASS (29 passed); tops FAIL on IR alone before their rows (29 and 30 passed); 14, 15 and 15 figures recorded
   * - `order-1 <order-1.rst>`_
     - c60a9d2 and the working tree
     - tsu
     - three rounds of the batch-window ECO stage, its checks, and the sign-off command's timing and layout checks in parts
     - +31.1 (stage), +33.3 (sign-off), SS; -390.0 and -232.8 in the first two rounds
     - 0
     - +3.6 (stage), +8.4 (sign-off), FF
     - n/a (907 nets routed with every other net held)
     - 0 router violations
     - 631 cells added, 0 moved; bench, mutants, faults, DRC and LVS of tsu_order not run in whole
   * - `order-2 <order-2.rst>`_
     - 1e21792 and the working tree
     - tsu_lane_spares and tsu
     - whole sign-off runs of the spared lane and of tsu_order with --record
     - +93.8 (lane), +33.3 (13_order), SS
     - 0
     - +3.7 (lane), +8.4 (13_order), FF
     - n/a (layout of order-1)
     - 0 judged (default seed)
     - lane SIGNOFF PASS (30 passed); tsu_order SIGNOFF OPEN on IR alone (30 passed, 5 of 5 faults caught); 15 figures recorded
   * - `order-3 <order-3.rst>`_
     - e8c0e8d
     - tsu_lane_spares and tsu
     - every stage rebuilt from an empty build on a new machine (same checksums); spared lane's sign-off; part run of the top's power and IR; routing ECO check; DRC seeds 2 and 3
     - +93.8 (lane), SS; top not timed by the command in this run
     - 0
     - +3.7 (lane), FF
     - n/a (layout of order-1)
     - 0 judged (seeds 2 and 3)
     - lane SIGNOFF PASS (30 passed); IR reads 2.0931% and 2.1727% again; 13_order unchanged by the ECO
   * - `mutants-2 <mutants-2.rst>`_
     - 90680eb and the working tree
     - tsu_lane (in the order copy)
     - the three surviving lane mutants: a lane-pin check in a bench build of its own, and proofs of the walk
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - res_pending stuck at 0 caught by make lane-pins-order; the two WALK terms proved to change no register, assuming E3
