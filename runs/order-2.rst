order-2: whole sign-off run of the batch window
===============================================

This run signs off ``13_order``, the batch window placed on ``12_version`` (run order-1),
with the order copy's bench as committed in 1e21792. The layout is the one of run order-1:
no stage was rebuilt, and ``make eco-source-order`` wrote the same RTL as before, with the
new bench. The spared lane's sign-off run was made first, since the top's power and IR checks
read its report. One whole sign-off ran at a time:

.. code-block:: sh

   signoff run signoff/tsu_lane_spares.toml -j 7
   signoff run signoff/tsu_order.toml --record -j 9

.. code-block:: text

   SIGNOFF PASS tsu_lane_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN tsu_order (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, record

The lane run took 47 minutes and the top run 3 hours 29 minutes on this machine. The top is OPEN on
the IR check alone, whose rows in ``signoff/pending`` start with 'tool:'. Its record check wrote
15 figures to ``runs/signoff.csv``: setup +33.3 ps (SS), hold +8.4 ps (FF), 52,216 timed
endpoints, 389.72 mW, read-port use 93% and 34,866 cycles in the workload.

Bench
-----

Two changes to ``eco/order/tb.patch`` were written from the interface specification (Query
stream, the paragraph on ``tready``) by the verification side:

* ``+test=deal`` offers its lone lane 48 one-run batches while the seven other lanes hold
  their reads, and now accepts the pause that the window requires. It fails a pause with no
  unfinished batch 32 or more below the next one, and a batch started 32 or more above a
  batch whose reads are held. After the held reads return, every result must arrive. On the
  order copy the lone lane took 17 batches and intake paused before batch 34, 32 numbers
  above the oldest unfinished batch 2.
* ``+test=order_edge`` holds the root read of a one-beat batch, takes and answers 30 down to
  24 one-beat batches, and then offers ten back to back, so that claims come in consecutive
  cycles at the window's edge (up to seven in a row). In each round 31 batches started after
  the held one and intake paused before the 32nd.

Runs of bench copies built outside the sign-off command, before this run:

.. code-block:: text

   order copy      +test=deal          BENCH PASS
   order copy      +test=order_edge    BENCH PASS
   order copy      +test=lone_lane,order_stall,order_grant,order_far,order_edge   BENCH PASS
   order copy      +test=workload      BENCH PASS, port_busy_pct 93, cycles 34866
   version copy    +test=deal          deal: batch 65 started while batch 2, 63 numbers below it, still had its reads held
   version copy    +test=order_edge    order_edge 30: batch 33 started while batch 1, 32 numbers below it, still had its read held
   after_unchecked +test=order_edge    order_edge 30: batch 33 started while batch 1, 32 numbers below it, still had its read held

A new fault, ``order_window_early``, takes the tighter flag for a claim after a cycle without
one, so that intake pauses one number before the window's edge. It checks the bench's pause
check, which no earlier input had made fail.

The faults check built and ran all five faults in the sign-off command, and each failed the
bench:

.. code-block:: text

   order_window_ignored    14 of 16 bench items passed
   order_count_stuck       13 of 16
   order_head_unqualified  10 of 16
   order_after_unchecked   15 of 16, order_edge 30: batch 525 started while batch 493 ... still had its read held
   order_window_early      14 of 16, deal: intake paused before batch 33 while the oldest unfinished
                           batch 2 was only 31 numbers below it (and order_edge 30)

Mutants and coverage
--------------------

The mutant check passed: 29 of 30 caught over all lines (one proved equivalent, two set
aside by rule) and 18 of 20 in control. The three survivors are those of record-1.4, in the
frozen lane RTL: ``u_lane3.res_pending`` stuck at 0 (``tsu_lane.sv:205``) and ``state == WALK``
stuck at 1 in ``read_issue`` and ``level_end`` (``tsu_lane_walk.sv:273`` and ``:223``). A
mutant in ``tsu_dealer.sv`` was caught by the order tests. Coverage, bench (16 runs) and gate
simulation (24 items) passed.

Power and IR
------------

The power check gave 389.72 mW (389.65 mW on ``12_version``, record-1.4). The IR check reads
2.0931% (VDD, 14.7 mV at ``u_lane2``) and 2.1727% (VSS, 15.2 mV at ``u_lane7``), as on
``12_version``, and stays open on its 'tool:' rows. ``make ir-spread`` on ``13_order`` with
the power of a part run of the same configuration (``--only power,ir``, which gave the same
power and drops) and ``make ir-share`` with the lane report of this run's lane sign-off:

.. code-block:: text

   Rail     Lane %    Top %    Sum %  Result
   limit       0.5      1.5        2
   VDD       0.278    1.285    1.563  pass
   VSS       0.312    1.167    1.479  pass

Other checks
------------

DRC passed on the default seed (548 of 2,738 windows, 0 judged markers), as did LVS, equiv,
rtl, frozen, routing, grid, clocks, crossings and the timing checks.

What did not run
----------------

* ``make eco-top-order`` and ``make check-eco-top-order``, the routing ECO that ``make
  signoff`` runs after the top's sign-off run, were not run on this run's report.
* DRC seeds 2 and 3 were not run on ``order.gds``.
* The pause rule inside a batch of several beats ("at a batch boundary") has no test of its
  own, since the new tests use one-beat batches. "Results that have not left its lane" cannot
  be seen at the ports, so the bench judges the pause by results still owed on the result
  stream and the overrun by batches with held reads.
