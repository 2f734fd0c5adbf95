mutants-1: surviving mutants and the tests they led to
======================================================

``signoff run signoff/tsu.toml --only mutants`` at commit 2d1b0cf met both mutant thresholds
at the top (and the lane's run in lane-signoff-1 met them at 90% and 90%), with these survivors.
Each was applied by hand to a scratch copy of the RTL and the testbench's port traces were
compared with those of the unchanged design over all eleven runs.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes at the ports
     - Outcome
   * - dealer ``push_age_q`` bit 5 stuck at 0
     - Batch age 32 reads as 0, and a newer lane's reads are granted before an older
       lane's once the age passes 31
     - New check in ``+test=lone_lane``: three batches at a time on different lanes, leaf
       reads held until every lane has queued, reads must come in dealing order, over 72
       batches (both age wraps). The mutant fails rounds 10 and 21.
   * - result merge ``count_q[n] != 0`` stuck at 0
     - A lone lane's result stream pauses 3 cycles after its eighth beat
     - New check in ``+test=result_rate``: a lone batch on every lane, two results every
       cycle. The mutant fails on all eight lanes.
   * - ``u_lane3.res_pending`` stuck at 0
     - Lane 3's trickling results leave 7 to 14 cycles later. None is lost or changed.
     - Not caught. The specification sets no result latency and leaves order free.
   * - walk ``state == WALK`` stuck at 1 in ``read_issue`` and in ``level_end``
     - None. Outside the walk state the counters they gate are already 0.
     - Not caught. Traces equal cycle for cycle (redundant logic).
   * - lane: ``next_row`` reset value, ``level`` compare constant, a second node-buffer
       write of a bypassed node, ``pending_root`` load condition
     - None. The reset value is not used, ``level`` is 1 when a walk starts, the extra
       write lands in a slot that no node holds, and the load happens only while no batch
       waits.
     - Not caught. Traces equal (redundant logic).
   * - lane: result room reserved for error nodes at inner levels, read priority of the
       merge's two streams
     - Only timing. An error node waits for result room, and a 256-query sort takes 6
       more cycles.
     - Not caught. The specification leaves both free.

The eleven runs took 17.1 s together in Verilator after the change, against 15.5 s before.
