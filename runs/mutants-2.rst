mutants-2: the three surviving mutants of the lane RTL
=====================================================

Runs order-2 and record-1.4 left three mutants of the frozen lane RTL alive in the mutant
check of the top's bench: ``u_lane3.res_pending`` stuck at 0 (``tsu_lane.sv:205``), and
``state == WALK`` stuck at 1 in ``read_issue`` (``tsu_lane_walk.sv:273``) and in
``level_end`` (``tsu_lane_walk.sv:223``). Each was worked through the RTL, simulated in a
mutated copy of the order sources, and answered as below, at commit 90680eb with the changes
of this record in the working tree.

``res_pending`` of lane 3 stuck at 0
------------------------------------

The spine reads ``lane_res_pending`` only to grant a lane before its count shows a beat. With
the flag at 0, lane 3 is granted once its count is above 0, and the count still includes a
lone record once nothing more is on the way, since the lane decides that with its internal
flag. Results, their values and number, the registers and the read port are unchanged, and
only the cycle at which lane 3's results leave moves (a height-2 lone batch took 155 cycles
in place of 145). The interface specification sets no result latency, so no run of the
top's bench can fail on it.

The lane partition's own port rule is broken, though: ``res_pending`` is 1 while the compare
holds a row of the root level, the leaf level or an error node, so a lane gives no result beat
before ``res_pending`` has been 1 since its reset. The sign-off bench may not look inside the
design, so this rule is checked by ``make lane-pins-order``: the order copy's bench with
``tests/lane_pins/tsu_lane_pins.sv`` bound into the top, run on the workload. Its self-test
ties lane 3's ``res_pending`` to 0 in a copy of the sources:

.. code-block:: text

   lane pins: lane 3 gave 1024 result beats, res_pending at 1 in 2586 cycles
   lane pins: PASS
   %Fatal: tsu_lane_pins.sv:31: ... lane pins: lane 3 gave a result beat (res_keep 11) at 6671000
     without res_pending at 1 in any cycle since its reset
   self-test: lane pins failed on lane 3's res_pending tied to 0, as it must

The two bench builds took 12.5 minutes side by side on 6 threads each. The mutant stays a
survivor of the sign-off command's check, which runs only the sign-off bench.

The WALK terms of ``read_issue`` and ``level_end``
--------------------------------------------------

Both counts of the walk are cleared at CHECK_DATA, and at ``batch_end`` the entry count takes
the write count, which is then 0: either the batch ends because it is 0, or it ends at the
leaf level, where the compare writes no entry. Outside WALK no entry arrives and no read is
issued, so ``read_count`` equals ``entry_count`` there, and ``read_issue`` is 0 with or without
its WALK term. ``level_end`` without its WALK term does become 1 outside WALK (in IDLE, for
example), but there it only loads the three counts with values that they already hold.

``make walk-proof`` proves this on ``tsu_lane_walk`` alone by k-induction (SymbiYosys with
Yices, ``tests/formal/walk``), with the level SRAMs' read data left free. The proof assumes
three facts of the compare: E1, ``entry_valid`` only while the compare is busy; E2,
``entry_valid`` only after a cycle out of reset, busy, with ``level_leaf`` at 0; E3, the
compare and the node queue idle outside WALK. E1 and E2 are proved on ``tsu_lane_compare``
alone in the same target. E3 is not proved: a lane-level induction failed for want of
invariants linking outstanding slots to the free map, and a PDR run gave no answer in about 10
minutes. E3 rests on reading the RTL (the compare gets work only from returns on outstanding
slots and from injected roots, both started by ``emit``, which only WALK raises, and
``batch_end`` waits for every slot to be free and the compare idle) and on simulation. The
proof fails without E2 or E3, and ``make walk-proof-self-test`` plants an early batch end,
which the proof finds:

.. code-block:: text

   [compare_prove] DONE (PASS, rc=0)
   [walk_prove] DONE (PASS, rc=0)
   [walk_cover]   reached cover statement tsu_lane_walk.c_level_end_differs ... step 12
   walk proof: walk PASS
   self-test: walk proof failed on a batch that ends early, as it must

In simulation of the mutated copies over the twelve runs of the order bench (4,118,638 lane
cycles each), every run passed, the mutated ``read_issue`` never differed from the original,
``level_end`` never changed a count, and E1 to E3 held.

What did not run
----------------

* The sign-off command's mutant check was not run again. It cannot see the lane-pin check,
  and its one-minute proof leaves the two walk mutants undecided, so all three stay survivors
  there and are listed in the README.
* E3 has no proof.
* ``make lane-pins-order`` runs only the workload, and checks only that ``res_pending`` has been
  1 once before a lane's beats and that ``res_keep`` is 01 or 11. A flag stuck at 1, or one
  that rises late within a lane's life, passes it. The lane's other port rules (``res_count``,
  request credits, ``run_free``) have no check of their own.
