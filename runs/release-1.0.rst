release-1.0: make signoff and make handoff from a clean checkout
================================================================

This run is release 1.0 of Oleaster-TSU. It started from a fresh clone of commit 187815a
with an empty build folder, and ran

.. code-block:: sh

   make signoff SIGNOFF_OPTIONS="-j 14" SIGNOFF_LANE_OPTIONS="-j 14 --release"
   make handoff
   signoff run signoff/tsu.toml --release -j 10 --out build/signoff/tsu-release

``make signoff`` synthesized and built both levels to GDS, ran all project scripts, and
ran the sign-off command on the lane with the release criteria and on the top with the
normal criteria. The top was then run once more with the release criteria, on the same
build, in a folder of its own. A release run cannot pass while an item is open, and it
failed on the two IR rows only, with the other 29 checks passing. ``make signoff`` took 8,863 s (2 h 28 min), and the top's drc check alone took 4,466 s. The last
line, ``make signoff: PASS``, means only that all steps ran and exited 0. Because an OPEN
verdict also exits 0, this line does not mean that the block is signed off.

The layouts are those of run signoff-2. The DEF and synthesized netlist of the top and the
views of the lane have the same checksums as in signoff-2, and all sign-off figures below
equal those of signoff-2. The GDS of the lane has the same size and differs in 1,184 bytes
from byte 16 on, which is consistent with the write dates that GDS stores in each
structure. This was not checked further.

.. code-block:: text

   SIGNOFF PASS tsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tsu (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.2539 % (at most 1.5), 15.8 mV at u_lane2 (459.516, 302.4) [open: tool: ...]
           fail drop/VSS: 2.3056 % (at most 1.5), 16.1 mV at u_lane7 (645.516, 65.878) [open: tool: ...]
   ir spread: VDD drop 0.813% (5.689 mV), lanes spread, limit 1.5%: PASS
   ir spread: VSS drop 0.987% (6.911 mV), lanes spread, limit 1.5%: PASS
   make signoff: PASS
   SIGNOFF FAIL tsu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Sign-off verdict
     - SIGNOFF PASS with the release criteria
     - SIGNOFF OPEN, open only on the IR rows; with the release criteria SIGNOFF FAIL on
       the IR rows only
   * - Setup SS, hold SS, hold FF
     - +93.8, +19.8, +3.6 ps
     - +26.2, +27.0, +7.8 ps
   * - Flat timing, func: setup SS, hold SS and FF
     - 
     - +37.9, +19.2, +3.2 ps
   * - Across the lane boundary: setup SS into and out of the lanes, hold FF
     - 
     - +153.6, +144.3 ps; +81.0, +52.2 ps
   * - Tap spread SS, FF
     - 
     - 10.9, 9.0 ps
   * - Insertion SS, FF; skew SS, FF
     - 238.1, 144.3; 16.4 (16.8 in sign-off), 15.8 ps
     - 555.3, 332.8; 77.6, 39.1 ps
   * - Hold buffers, SLVT share
     - 7.20%, 1.20%
     - 9.01%, 12.67%
   * - Static IR drop, VDD and VSS
     - 0.305%, 0.283%
     - check 2.254%, 2.306% (open); spread 0.813%, 0.987%
   * - DRC, judged markers
     - 0 in 47 of 234 windows
     - 0 in 548 of 2,738 windows
   * - Global route overflow after repair
     - 
     - 788 tracks

The per-group slack across the lane boundary is tabulated in the integration notes, under
"Port budgets", from ``flat_timing.txt`` of this run.

IR rows rerun
-------------

The IR check was run again, unchanged, and gave the same 2.254% and 2.306%.
``flow/scripts/ir_entry.py``, run on the ``ir`` folder of this run, shows how close a
stack can come to the node at which the check draws the current of a lane. In the bottom
row the ``VDD`` stack row that carries the most current lies 0.32 µm along the pins from
their middle (y 66.204 against 65.880 µm), and the check reads 1.63% at ``u_lane4``. In the
top row the ``VSS`` stack row that carries the most current lies 0.44 µm from it (y 302.843
against 302.401 µm), and the check reads 1.80% at ``u_lane0``:

.. code-block:: text

   lane      terminal              volts   stacks  carrying  mA in  largest mA  at
   u_lane4   M1 (87.132, 65.880)   0.6886    1000       294  65.84       1.193  (171.372, 66.204)
   u_lane0   M1 (86.940, 302.401)  0.0126     720       339  65.61       1.059  (171.180, 302.843)

Over those distances the M5 of the pins (3.86 Ω/µm, 1.6 mA a pin) accounts for only 2.0 to
2.7 mV. The remaining
9.4 to 9.9 mV (1.34% to 1.41%) lies in the grid above, which the check loads along one row
of stacks per lane. Stacks of both rails at the middle of all pins would leave about the
same drop. The two pins of a pair are also only 72 nm apart, and their stacks would need
M8 straps of both rails at one height. One rail would then reach its M8 through a sideways
M6 and M7 path and read about 1.5%. For these reasons the grid was not changed again. The
rows remain in ``signoff/pending`` with their 'tool:' reasons, and ``make ir-spread``
checks the top-level grid in their place.

Hand-off
--------

``make handoff`` took 144 s on the built tree. It wrote the views of the top at SS, FF and
TT (one corner per session), measured the tap arrivals and the flat timing again on the final
databases, and collected the folder below. The GDS files have the checksums that the two
sign-off runs recorded as their inputs. The ``MANIFEST`` of the folder and the two generated
tables are committed in ``runs/release-1.0/``, as written by their scripts.

.. code-block:: text

   Hand-off of tsu from commit 187815a749b0, written by make handoff
   tsu/      tsu.gds tsu.lef tsu_slow.lib tsu_fast.lib tsu_typical.lib tsu.v tsu.spef
             tsu.def tsu.func.sdc tsu.shift.sdc htree.tcl tap_arrivals.txt
             flat_timing.txt flat_timing.tsv
   tsu_lane/ tsu_lane.gds tsu_lane.lef tsu_lane_slow.lib tsu_lane_fast.lib
             tsu_lane_typical.lib tsu_lane.v tsu_lane.spef tsu_lane.def
             tsu_lane.func.sdc tsu_lane.shift.sdc

   taps SS: spread 10.9 ps, limit 20 ps: PASS
   taps FF: spread 9.0 ps, limit 20 ps: PASS
   insertion SS: 555.3 ps late at u_spine.u_sorter.u_stage_2.data_out[93]$_DFF_P_/CLK, limit 595 ps: PASS
   insertion FF: 332.8 ps late at u_spine.u_node_ret.u_stage_column3.data_out[448]$_DFF_P_/CLK, limit 595 ps: PASS
   flat timing: PASS

What failed or was not run
--------------------------

- The release run of the top took 4,972 s and judged the same 548 DRC windows. It is the
  only run of this record that failed, on the IR rows, which a release does not accept as
  open.
- The DRC check examined the windows of its default seed only (47 of 234 in the lane, 548
  of 2,738 at the top). Runs with seeds 2 and 3 on the GDS of run signoff-2, whose layouts
  are those of this run, are recorded in runs/drc-1.rst.
