signoff-2: both levels after the grid, slew, tap and testbench work
====================================================================

This run judged the lane rebuilt with one cut at each SRAM bar crossing (commit 10ac23d) and
the top rebuilt with the new grid above M5, the freed test controls and the matched H-tree
(layouts of commit 05661ed). It ran level by level in the working checkout, with the
sign-off configuration of commit 77b0ebd, and not as one ``make signoff`` from a clean
checkout. The steps were ``make finish-lane views-lane``, ``make eq-lane
check-floorplan-lane measure-lane``, ``signoff run signoff/tsu_lane.toml``, ``make
finish-top``, ``make bump-sources``, ``signoff run signoff/tsu.toml --record``, and then
all scripts of ``make signoff``: the top's floorplan, tap and hold checks with their
self-tests, ``make eq-top flat-timing checks``, ``make ir-spread ir-spread-self-test``,
and ``make ir-share``.

.. code-block:: text

   SIGNOFF PASS tsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.2539 % (at most 1.5), 15.8 mV at u_lane2 (459.516, 302.4) [open: tool: ...]
           fail drop/VSS: 2.3056 % (at most 1.5), 16.1 mV at u_lane7 (645.516, 65.878) [open: tool: ...]
   SIGNOFF OPEN tsu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   ir spread: VDD drop 0.813% (5.689 mV), lanes spread, limit 1.5%: PASS
   ir spread: VSS drop 0.987% (6.911 mV), lanes spread, limit 1.5%: PASS
   self-test: ir spread failed with one bump a rail, as it must

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Top setup SS, hold SS and FF (sign-off)
     - +64.8, +29.2, +7.9 ps
     - +26.2, +27.0, +7.8 ps
   * - Flat timing, func: setup SS, hold SS and FF
     - +72.0, +19.2, +3.2 ps
     - +37.9, +19.2, +3.2 ps
   * - Tap spread SS, FF
     - 19.4, 13.0 ps
     - 10.9, 9.0 ps
   * - Insertion SS, FF; skew SS, FF
     - 553.2, 338.3; 69.4, 42.2 ps
     - 555.3, 332.8; 77.6, 39.1 ps
   * - Hold buffers, SLVT share (top)
     - 8.08%, 12.87%
     - 9.01%, 12.67%
   * - Slew misses (top)
     - 6, up to 367.6 ps
     - 0
   * - Judged DRC markers (top)
     - 735
     - 0
   * - IR drop at the top, check (VDD, VSS)
     - 12.663%, 12.039%
     - 2.254%, 2.306% (open, fault of the check)
   * - IR drop at the top, spread (VDD, VSS)
     - 9.811% (VDD), VSS not run
     - 0.813%, 0.987%
   * - Global route overflow after repair (top)
     - 475 tracks
     - 785 tracks

The scan shift through all 40 chains, the four-state reset check, the reset-pin check, the
node-return latency (farthest write at edge 5) and equivalence of the routed top with the
RTL passed. The setup slack at the top fell by 38.6 ps, on input-port paths into the query
port. The denser grid leaves fewer M6 and M7 tracks in the strip, and the hold buffers rose
to 9.01% of cell area. The stock-class markers that the drc check does not judge rose from
177,212 to 395,574, nearly all of them V7.M8.AUX.2 (9,444 to 228,201) at the 32 nm V7 cuts
under the 1.6 µm M8 straps of the denser stacks and the new M7 straps.
