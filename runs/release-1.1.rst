release-1.1: make signoff and make handoff from a clean checkout
================================================================

This run is release 1.1 of Oleaster-TSU. It started from a fresh clone of commit a023de5
with an empty build folder, and ran

.. code-block:: sh

   make THREADS=8 signoff SIGNOFF_OPTIONS="-j 10 --release"
   make THREADS=8 handoff

``make signoff`` synthesized and built both levels to GDS, ran all project scripts, and ran
the sign-off command on both levels with the release criteria. The lane passed. The top
failed on its IR check alone, with 29 checks passing. The sign-off IR check read 2.093%
(``VDD``) and 2.173% (``VSS``), while both shares measured at the landing points passed.
Following the rule for that case, commit 9621155 listed the two items in
``signoff/pending`` with reasons that start with 'tool:' and changed documents only. The
same checkout was moved to that commit and ran ``make THREADS=8 signoff SIGNOFF_OPTIONS="-j
10"`` once more. Every stage found its inputs' content unchanged and was not rebuilt, and
the two sign-off runs and the scripts ran again on the same build.

.. code-block:: text

   SIGNOFF PASS tsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 1003 s
           fail drop/VDD: 2.093 % (at most 1.5), 14.7 mV at u_lane2 (459.516, 302.4)
           fail drop/VSS: 2.1726 % (at most 1.5), 15.2 mV at u_lane7 (645.516, 65.878)
   SIGNOFF FAIL tsu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   eco: the ECO left the routed top unchanged (83a88491f1f57bb6)
   ir spread: VDD drop 1.285% (8.992 mV), lanes spread, limit 1.5%: PASS
   ir spread: VSS drop 1.167% (8.171 mV), lanes spread, limit 1.5%: PASS
   Rail     Lane %    Top %    Sum %  Result
   VDD       0.322    1.285    1.607  pass
   VSS       0.312    1.167    1.479  pass
   make signoff: FAIL in signoff --release

The second ``make signoff``, at commit 9621155 with the normal criteria:

.. code-block:: text

   SIGNOFF PASS tsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 1470 s
           fail drop/VDD: 2.093 % (at most 1.5), 14.7 mV at u_lane2 (459.516, 302.4) [open: tool: ...]
           fail drop/VSS: 2.1726 % (at most 1.5), 15.2 mV at u_lane7 (645.516, 65.878) [open: tool: ...]
   SIGNOFF OPEN tsu (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   eco: the ECO left the routed top unchanged (83a88491f1f57bb6)
   ir share: PASS, 2 rails within their shares
   make signoff: PASS

``make signoff: PASS`` means only that every step ran and exited 0. An OPEN verdict also
exits 0, so the line does not mean that the block is signed off.

In the first run, ``make signoff: FAIL in signoff --release`` names the top's release run as
the only failing step. A release run cannot pass while an item is open, so the top cannot
pass ``--release`` while the check's IR items stand.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Sign-off verdict
     - SIGNOFF PASS with the release criteria
     - SIGNOFF FAIL with the release criteria on the IR check alone; SIGNOFF OPEN on it
       with the normal criteria
   * - Setup SS, hold SS, hold FF
     - +93.8, +3.6 (FF) ps
     - +33.8, +15.4, +8.0 ps
   * - Flat timing, func: setup SS, hold SS and FF
     -
     - +27.8, +15.2, +3.2 ps
   * - Across the lane boundary: setup SS into and out of the lanes, hold FF
     -
     - +117.6, +163.1 ps; +82.0, +56.1 ps
   * - Tap spread SS, FF
     -
     - 10.0, 8.1 ps
   * - Insertion SS, FF; skew SS, FF
     - 238.1, 144.3; 16.4, 15.8 ps
     - 532.0, 327.9; 58.0, 33.1 ps
   * - Hold buffers, SLVT share
     - 7.20%, 1.20%
     - 7.01%, 12.48%
   * - Static IR drop, VDD and VSS
     - 0.322%, 0.312%, fed at the landing points
     - at the landing points 1.285%, 1.167% (sums 1.607%, 1.479%); sign-off check
       2.093%, 2.173% (open)
   * - DRC, judged markers
     - 0 in 47 of 234 windows
     - 0 in 548 of 2,738 windows; 0 with seeds 2 and 3
   * - Global route overflow after repair
     -
     - 803 tracks
   * - Node return, scan, resets
     -
     - edge 5 for column 3; 40 chains shift; 12 of 12 reset checks and the reset-pin
       check pass

Against release 1.0 the top gained 7.6 ps of setup at SS, and its hold buffers fell from
9.01% to 7.01% of the cells outside the lanes (run top-route-5). Its hold at SS fell from
+27.0 to +15.4 ps, and at FF it rose from +7.8 to +8.0 ps.

The sign-off IR check
---------------------

The check draws each lane's 45.45 mW at one node, which it ties to the middle of each of the
lane's 40 M5 pins of a rail, at y 64.8 µm in the lane. From the check's ``VDD.current.csv``,
the V5 cuts of ``u_lane2`` carry 65.7 mA, of which 33.3 mA go through the stack row at
y 63.54 µm, 1.26 µm from the middle, and 17.2 mA through the row at 68.74 µm. For ``VSS`` in
``u_lane7`` the two rows beside the middle carry 50.4 of 66.4 mA. In the lane's own sign-off
run, fed at the same 960 landings of a rail, a landing carries 0.068 mA on average and 0.54
mA at most. Both shares, measured at the landing points, pass, so the check's two items
stand in ``signoff/pending`` as a fault of the check (see `ir-4 <ir-4.rst>`_ and the
design plan, "IR drop").

Hand-off
--------

``make handoff`` wrote the views of the top at SS, FF and TT (one corner per session),
measured the tap arrivals and the flat timing again on the final databases, and collected
the folder. Its ``MANIFEST`` and the two generated tables are committed in
``runs/release-1.1/``, as their scripts wrote them.

.. code-block:: text

   Hand-off of tsu from commit a023de5420ad, written by make handoff
   taps SS: spread 10.0 ps, limit 20 ps: PASS
   taps FF: spread 8.1 ps, limit 20 ps: PASS
   insertion SS: 532.0 ps late at u_spine.u_node_ret.u_stage_column3.data_out[370]$_DFF_P_/CLK, limit 595 ps: PASS
   insertion FF: 327.9 ps late at u_spine.u_node_ret.u_stage_column3.data_out[370]$_DFF_P_/CLK, limit 595 ps: PASS

Layout
------

The picture below is a window of the routed top (``make picture-bands``) over the return
band at the channel between ``u_lane1`` and ``u_lane2``, 90 x 55 µm, with only V5, M6 and
V6 drawn. The short vertical marks are the M6 pads of the stacks, in rows 2.6 µm apart that
alternate between the rails and cross both lanes and the band. The long horizontal wires are
bus wires on M6 between the rows, and the strip is at the bottom.

.. image:: top_bands.png

What failed or was not run
--------------------------

- The top's release run failed on its IR check, as described above.
- The DRC check examined 548 of the top's 2,738 windows in the release run. Two more runs
  on the release GDS, ``signoff run signoff/tsu.toml --only drc --seed 2`` and ``--seed 3``
  (3,981 s and 3,086 s, with the release run beside them), each judged 548 windows and
  found no judged marker. Counted by the centre of each window's clip on a 10 µm grid, which
  merges a few neighbours, the three runs covered at least 962 distinct places of the die
  (519, then 256 and 187 new). The rest of the die was not judged. The lane's GDS was judged
  on its default seed (47 of 234 windows); its other seeds are those of run drc-1, on the
  same lane layout scripts, and were not run again.
- The ECO stage's repair of named nets has not been exercised, because the routed top has
  no violation on sign-off's wires.
