release-1.2: make signoff and make handoff from a clean checkout
================================================================

This run is release 1.2 of Oleaster-TSU, which adds the ERRORS register as a functional ECO
on the routed top of release 1.1. It started from a fresh clone of commit d529d4f with an
empty build folder, and ran

.. code-block:: sh

   make THREADS=8 signoff SIGNOFF_OPTIONS="-j 10" \
     LANE_REFERENCE_GDS=<release 1.1 hand-off>/tsu_lane/tsu_lane.gds
   signoff run signoff/tsu_lane.toml --release -j 4 --out <own folder>
   signoff run signoff/tsu_errors.toml --only drc --seed 2 (and --seed 3) --out <own folders>
   make THREADS=6 handoff

``make signoff`` built the lane and the release 1.1 top from the frozen sources, applied the
ECO to that top, and ran the sign-off command on the lane and on the ECO'd top
(``signoff/tsu_errors.toml``) with the normal criteria, then every project script. The lane
was also run with ``--release``. The lane GDS of the release 1.1 hand-off, kept outside the
repository, was the reference of the geometry XOR.

.. code-block:: text

   SIGNOFF PASS tsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lane: routed DEF equals release 1.1's byte for byte (cb0cc91242afc7b1)
   gds xor: PASS, the two layouts have the same geometry
   eco errors: 250 cells added, 0 moved, 0 removed, 308 nets rerouted
   equivalence: PASS
   OPEN  ir           0 of 2 items passed, 1074 s
           fail drop/VDD: 2.093 % (at most 1.5), 14.7 mV at u_lane2 (459.516, 302.4) [open: tool: ...]
           fail drop/VSS: 2.1726 % (at most 1.5), 15.2 mV at u_lane7 (645.516, 65.878) [open: tool: ...]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tsu_errors: run once with --record, and commit it
   SIGNOFF FAIL tsu_errors (not signed off): 30 passed; failed: record; open: ir; not applicable: antenna, rebuilt
   eco: the ECO left the ECO'd top unchanged (c15c6ae727ecd286)
   Rail     Lane %    Top %    Sum %  Result
   VDD       0.322    1.285    1.607  pass
   VSS       0.312    1.167    1.479  pass
   make signoff: FAIL in make check-eco-errors signoff 10

The release 1.1 top that the ECO starts from, ``8_final.def``, has the checksum of release
1.1's hand-off (``83a88491f1f57bb6``), so the frozen sources still build release 1.1.

Verdicts
--------

The lane is signed off with the release criteria. The ECO'd top is not signed off, for two
reasons:

- The sign-off IR check reads 2.093% and 2.173%, as for release 1.1, because the ECO keeps
  the grid, the bumps and the lanes, and the check draws each lane's current at the middle
  of its M5 pins. Both shares measured at the landing points back the two 'tool:' rows
  again: the lane 0.322% and 0.312% (of 0.5%), the top 1.285% and 1.167% (of 1.5%), and
  the sums 1.607% and 1.479% (of 2%). A release run cannot pass with open rows, so
  ``--release`` was not run on the top.
- The record check failed because ``runs/signoff.csv`` had no row for the new configuration
  ``tsu_errors``. The row was recorded afterwards from the same build, with ``--record
  --only`` on the checks that give the main figures, and committed after the run. With it, the
  top would be SIGNOFF OPEN on the IR check alone, but no whole run at one commit has shown
  that.

``make signoff`` also failed on ``make check-eco-errors``: the router moved the wiring of 63
nets whose connections the ECO did not change, next to the new pins. The row stands in
``signoff/pending``. Every other project script passed: the lane and top floorplan checks
with their self-tests, the tap arrivals, hold buffers and Vt mix, flat timing in both modes
at SS and FF, the scan shift of all 40 chains of the ECO'd top, the four-state reset check
on the changed RTL, the reset-pin and node-return checks on the changed netlist, the lane's
DEF and GDS against release 1.1, the ECO's equivalence proof, the routing ECO (which left the
ECO'd top unchanged), the IR spread and share scripts and their self-tests.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top setup at SS, sign-off
     - +33.8 ps
     - +33.8 ps
   * - Top hold at SS and FF, sign-off
     - +15.4 and +8.0 ps
     - +15.7 and +8.7 ps
   * - Flat timing, func: setup at SS, hold at SS and FF
     - +27.8, +15.2 and +3.2 ps
     - +29.8, +17.4 and +3.2 ps
   * - Lane boundary, setup into and out of the lanes at SS, hold at FF
     - +117.6 and +163.1 ps, +82.0 and +56.1 ps
     - +117.5 and +162.8 ps, +82.0 and +56.1 ps
   * - Tap spread at SS and FF
     - 10.0 and 8.1 ps
     - 10.0 and 8.1 ps
   * - Insertion at SS and FF, spine skew at SS and FF
     - 532.0 and 327.9 ps, 58.0 and 33.1 ps
     - 532.1 and 327.9 ps, 58.0 and 33.1 ps
   * - Hold buffers, SLVT share (top cells)
     - 7.01%, 12.48%
     - 6.98%, 12.43%
   * - Worst slew at SS
     - below 320 ps
     - 288.6 ps
   * - Sign-off IR check (``VDD``, ``VSS``)
     - 2.093%, 2.173%
     - 2.093%, 2.173%
   * - ``make ir-spread`` and ``make ir-share``
     - 1.285% and 1.167%, sums 1.607% and 1.479%
     - 1.285% and 1.167%, sums 1.607% and 1.479%
   * - Workload read-port use
     - 93%
     - 93%
   * - Coverage, lines and branches (top)
     - 100%, 100%
     - 99.8%, 99.8% (the saturation branch is reached by ``make eco-bench-saturate`` only)
   * - Mutants (top): all, control
     - see runs/release-1.1.rst
     - 29 of 30, 18 of 20
   * - Faults over the new RTL lines
     - none
     - 10 of 10 caught
   * - Top DRC, judged markers
     - 0 with the default seed and seeds 2 and 3
     - 0 with the default seed and seed 2 (seed 3 not finished)
   * - Scan chains 35 and 39
     - 1,375 and 143 flops
     - 1,409 and 159 flops

Lane utilization (DR-30)
------------------------

The lane's floorplan stage printed ``utilization 52.9%`` (synthesized cells before the scan
swap and the macros over the core), which is the plan's measure and meets 53%. The placed
lane read 56.4% in ``make check-floorplan-lane`` and the routed lane 58.5% in ``make
measure-lane``, with scan flops, taps, repair, clock and hold buffers added, inside the 52 to
59% that the flow allows.

What failed or was not run
--------------------------

- The top's record check (no row yet) and ``make check-eco-errors`` (63 neighbour nets
  rewired) failed, as above.
- ``--release`` was not run on the top, which has two open rows.
- ``make eco-bench-long`` (saturation and scan shift) and ``make eco-bench-reg-hold`` are not
  part of ``make signoff``. They ran in the working tree: the first passes, and the second
  fails as listed in ``signoff/pending`` (the first copy after a long register reset is
  stale).
- DRC examines a sample of windows in each run. On the ECO'd GDS the default seed and seed
  2 finished, each with 0 judged markers in 548 of 2,738 windows (seed 2: ``PASS drc 3 of 3
  items passed, 2727 s``). Seed 3 was stopped at 42 of 548 windows to let seed 2 finish
  within the session, and is not a result. The ECO changed only spine cells and their wires,
  and release 1.1's seeds 2 and 3 were clean on the layout that the ECO started from.
