random-start-1: RTL checks held off until the first reset has ended
====================================================================

With a random start state, ``+test=crosscheck`` stopped before any reset on the lane
assertion ``a_walk_holds_batch``. The checks were armed by the first clock edge at which
their module's reset input was low. That input comes through flops that also start random,
so a random low bit armed the checks a cycle or two after power-on, while the state they
check was still random.

The bench with the RTL of commit 5d147bf, built by ``signoff run signoff/tsu_lane.toml --only
bench``, was run from 13 random starts (``+test=crosscheck +verilator+rand+reset+2
+verilator+seed+N``):

.. code-block:: text

   4: [3000] %Error: tsu_lane_merge.sv:448: Assertion failed in tsu_tb.dut.u_lane7.u_merge.a_walk_holds_batch: 'assert' failed.
   6: [4000] %Error: tsu_lane_merge.sv:448: Assertion failed in tsu_tb.dut.u_lane7.u_merge.a_walk_holds_batch: 'assert' failed.
   9: [3000] %Error: tsu_lane_merge.sv:448: Assertion failed in tsu_tb.dut.u_lane3.u_merge.a_walk_holds_batch: 'assert' failed.

Seeds 1 to 3, 7, 8 and 10 to 13 passed. With the lane's checks changed alone, seeds 1 to 60
showed the same fault in the spine's checks (13 failures, in ``tsu_node_ret`` and
``tsu_result_merge`` at 2 to 3 ns).

Change
------

Every module with RTL checks (``tsu_lane``, ``tsu_lane_merge``, ``tsu_lane_nodebuf``,
``tsu_lane_result``, ``tsu_node_ret`` and ``tsu_result_merge``) now arms them when its reset
input rises after it has been low for eight cycles. The core reset lasts at least 64 cycles,
and the random start of the reset flops lasts at most a few. The lane's bench gained a
twelfth run, ``+test=crosscheck +verilator+rand+reset+2 +verilator+seed+4``, which failed
on the old RTL (seed 4 above) and runs in CI with the sign-off bench check.

After the change, seeds 1 to 100 of the random-start crosscheck passed, and ``signoff run
signoff/tsu_lane.toml --only bench`` passed its 12 runs. Both synthesized netlists came out
byte for byte the same (SHA-256 3395cd65... for the lane and e655ad2d... for the top), and
``make eq`` proved the synthesized and the last netlist of each level equivalent to the new
RTL (four proofs, all passing). The layout, which starts from those netlists, was not
rebuilt for this change.
