release-1.3: make signoff and make handoff from a clean checkout
================================================================

This run is release 1.3 of Oleaster-TSU, which makes the status copy drop its first
handshake after a register reset, as a functional ECO on the routed top of release 1.2. It
started from a fresh clone of commit a53cf3d with an empty build folder, and ran

.. code-block:: sh

   make THREADS=8 signoff SIGNOFF_LANE_OPTIONS="-j 10 --release" SIGNOFF_TOP_OPTIONS="-j 10" \
     LANE_REFERENCE_GDS=<release 1.1 hand-off>/tsu_lane/tsu_lane.gds
   make THREADS=8 status-bench-long
   make THREADS=6 handoff

``make signoff`` built the lane and the release 1.1 top from the frozen sources, applied the
release 1.2 ECO and then the release 1.3 ECO, and ran the sign-off command on the lane with
the release criteria and on the ECO'd top (``signoff/tsu_status.toml``) with the normal
criteria, then every project script. The record row of ``tsu_status`` was committed ahead of
the run, from run record-1.3: a whole sign-off run of commit 1fcf414 in a clean clone, which
differs from a53cf3d in the bench's power-on runs, one fault's command, the documents and the
pending rows. Its figures are the ones in ``runs/signoff.csv``.

DRC seeds 2 and 3 ran on the GDS of the working tree's build, whose ``10_status.def`` has the
checksum of this run's (``d6116fd17fe7e0ee``), side by side while the bench was written:

.. code-block:: sh

   signoff run signoff/tsu_status.toml --only drc --seed 2 (and --seed 3) -j 5 --out <own folders>

.. code-block:: text

   SIGNOFF PASS tsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lane: routed DEF equals release 1.1's byte for byte (cb0cc91242afc7b1)
   gds xor: PASS, the two layouts have the same geometry
   eco: 9_errors equals the release 1.2 top byte for byte (c15c6ae727ecd286)
   eco status: 7 cells added, 0 moved, 0 removed, 14 nets rerouted
   eco routes: 7 new nets, 7 nets with changed connections, 0 removed, 57567 kept, of which 0 rewired
   equivalence: PASS
   scan tsu: PASS
   OPEN  ir           0 of 2 items passed, 1113 s
           fail drop/VDD: 2.093 % (at most 1.5), 14.7 mV at u_lane2 (459.516, 302.4) [open: tool: ...]
           fail drop/VSS: 2.1726 % (at most 1.5), 15.2 mV at u_lane7 (645.516, 65.878) [open: tool: ...]
   SIGNOFF OPEN tsu_status (not signed off): 31 passed; open: ir; not applicable: antenna, rebuilt
   eco: the ECO left the ECO'd top unchanged (d6116fd17fe7e0ee)
   Rail     Lane %    Top %    Sum %  Result
   VDD       0.322    1.285    1.607  pass
   VSS       0.312    1.167    1.479  pass
   make signoff: PASS

   (seeds 2 and 3)
   PASS  drc          3 of 3 items passed, 3058 s
   PASS  drc          3 of 3 items passed, 3070 s

Verdicts
--------

``make signoff`` passed as a whole, in 87 minutes: every build step, every project script
and both sign-off runs, one of them OPEN. The lane is signed off with the release criteria.
The ECO'd top is SIGNOFF OPEN on the IR check alone, with 31 checks passed, the record check
and the nine faults among them.

The sign-off IR check reads 2.093% and 2.173%, as for releases 1.1 and 1.2, because the ECO
keeps the grid, the bumps and the lanes, and the check draws each lane's current at the
middle of its M5 pins. Both shares measured at the landing points back the two 'tool:' rows
again: the lane 0.322% and 0.312% (of 0.5%), the top 1.285% and 1.167% (of 1.5%), and the
sums 1.607% and 1.479% (of 2%). A release run allows no open row, so ``--release`` was not
run on the top: it cannot pass while the rows stand.

The frozen top's bench, mutant and coverage checks, which left CI, ran last
(``make signoff-frozen-function``) and passed. ``make status-bench-long`` passed all of its
runs, the 30-cycle register reset among them, and ``make handoff`` wrote the hand-off with
``10_status.def`` at ``d6116fd17fe7e0ee``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Top setup at SS, sign-off
     - +33.821 ps
     - +33.742 ps (port reference 0.1 ps later, runs/eco-status-1.rst)
   * - Top hold at SS and FF, sign-off
     - +15.7 and +8.7 ps
     - +15.7 and +8.7 ps
   * - Flat timing, func: setup at SS, hold at SS and FF
     - +29.8, +17.4 and +3.2 ps
     - +29.8, +17.4 and +3.2 ps
   * - Lane boundary, setup into and out of the lanes at SS, hold at FF
     - +117.5 and +162.8 ps, +82.0 and +56.1 ps
     - +117.5 and +162.8 ps, +82.0 and +56.1 ps
   * - Tap spread at SS and FF
     - 10.0 and 8.1 ps
     - 10.0 and 8.1 ps
   * - Insertion at SS and FF, spine skew at SS and FF
     - 532.1 and 327.9 ps, 58.0 and 33.1 ps
     - 532.1 and 327.9 ps, 58.0 and 33.1 ps
   * - Hold buffers, SLVT share (top cells)
     - 6.98%, 12.43%
     - 6.98%, 12.43%
   * - Worst slew at SS
     - 288.6 ps
     - 288.6 ps
   * - Cells added by the ECO, moved, removed or resized
     - 250, none
     - 7, none
   * - Neighbouring nets rewired by the ECO
     - 63
     - 0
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
     - 99.8%, 99.8%
     - 99.8%, 99.8% (the saturation branch is reached by ``make status-bench-saturate`` only)
   * - Mutants (top): all, control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (the survivors are in the lanes)
   * - Faults over the new RTL lines
     - 10 of 10 caught
     - 9 of 9 caught
   * - First STATUS and ERRORS copy after a 30-cycle register reset
     - stale (``make eco-bench-reg-hold`` fails)
     - 0 until edge R + 11, then current (``make status-bench-reg-hold`` passes)
   * - Top DRC, judged markers
     - 0 with the default seed and seed 2 (seed 3 not finished)
     - 0 with the default seed and seeds 2 and 3, 548 windows each
   * - Scan chain 39
     - 159 flops
     - 160 flops
   * - Top record check
     - failed (no row)
     - passed

CI
--

After the release, the status copy's faults were moved beside its mutants in CI. A clean clone
of commit a53cf3d had run ``.ci/run`` in 1,353 s (14 checks passed), over the aim of 20
minutes, with the faults and mutants in one run of 1,349 s. A clean clone of commit 67519ab,
with nothing else running, ran it in 1,036 s (15 checks passed):

.. code-block:: text

   ci: signoff-status-function    PASS   618 s
   ci: signoff-status-faults      PASS   960 s
   ci: signoff-lane-function      PASS   385 s
   15 passed, 0 failed
   ci: done after 1036 s, load 1.00 2.49 3.97

What failed or was not run
--------------------------

- ``--release`` was not run on the top, which has two open rows.
- DRC examines a sample of windows in each run: 548 of 2,738 at the top for each seed. Seeds
  2 and 3 ran on the working tree's build of the same layout (its ``10_status.def`` has the
  release run's checksum, its GDS the same cells and wires), not on this run's GDS file.
- The status bench's clock edges never coincide, so the one-edge allowance of the
  specification for coincident edges is not exercised. An RTL bench cannot shift the scan
  chains, so a shift that scrambles the flag is covered only by the scan shift simulation of
  the netlist.
- ``make check-eco-errors`` is no longer part of ``make signoff``. It still fails on the
  release 1.2 stage (63 rewired nets), as ``signoff/pending`` lists, and
  ``make errors-unchanged`` shows that stage's DEF as released.
- ``make eco-bench-reg-hold`` still fails on the release 1.2 copy, whose RTL has the fault.
  It is not run by ``make signoff``.
