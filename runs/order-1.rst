order-1: the batch window placed on the version stage
======================================================

The read arbiter ordered lanes by a 6-bit difference of batch numbers. A read held while 43
to 48 more batches were dealt left three waiting lanes that beat each other, and the unit
stopped for good. A lane whose oldest batch was 32 to 63 batches older than the others' was
granted after them. The fix keeps every unfinished batch within 32 numbers of the others by
gating the dealer's offers (plan, Batch window), as ``eco/order/rtl.patch`` on the version
copy, and ``make eco-order`` places it on ``12_version`` as ``13_order``. These runs were made
in the working tree on the build of commit c60a9d2, whose earlier stages kept their
checksums (lane ``8_final`` cb0cc91242afc7b1, ``9_errors`` c15c6ae727ecd286, ``10_status``
d6116fd17fe7e0ee, ``11_spares`` 084675f1f94e0658, ``12_version`` 911dd94e19949dc4).

Three rounds of the stage
-------------------------

The first RTL computed each lane's distance by a 6-bit subtraction from a claim count. The
changed netlist gave 8 registers and 361 gates, and the stage missed setup by 390 ps on the
path from ``queue_head`` through the head multiplexer, a ripple of full adders and the OR of
eight lanes into ``window_ready_q``:

.. code-block:: text

   Startpoint: u_spine.u_dealer.queue_head[7][0]$_DFFE_PP_
   Endpoint: u_spine.u_dealer.window_ready_q$_DFF_P_
     1371.4 v eco_order_33815/SN (FAx1_ASAP7_75t_L)
     1809.7   data arrival time
     -390.0   slack (VIOLATED)

Because no unfinished batch is more than 32 numbers below the next claim, the second RTL found
distances of 30, 31 and 32 by equality with the claim count plus constants. The incrementers
stayed in the path, and the stage missed by 232.8 ps from ``claim_age_q[1]``. The third RTL
keeps three counts that stay 30, 31 and 32 below the next claim, so the path is the head
multiplexer, one equality and the OR. Its netlist has 20 registers and 515 gates.

Two faults of the stage script were found on the way. The second repair's cells and resized
cells sat under held wires (DRT-0073, no access point), so every new cell is now moved clear
of the held wires again and every new and touched net is routed again. One hold buffer that
repair put into the fence ``stage_c3`` was then moved out of it (DPL-0033), so fence members
are left where the legalizer puts them, and the stage checks every fence member's place.

.. code-block:: text

   eco order: 20 registers and 515 gates from the changed netlist
   eco order: 31 copied gates share start cells
   eco order: 0 DRC violations after routing 907 nets of the second repair
   eco order: 631 cells added, 0 moved, 0 removed, 907 nets rerouted
   eco order: worst slack 31.1 ps, worst hold 12.2 ps at SS and 3.6 ps at FF

Checks
------

``make eq-order`` proved ``13_order.v`` equal to the RTL with all four patches (scan held off).
``make check-eco-order`` found 631 new nets, 276 with changed connections and 0 rewired, and
its self-test failed on a moved wire. ``make checks-order`` passed: scan shift of all 40
chains, the four-state reset check, the reset-pin check and the node-return latency (edge 5).
``make taps-top-routed``, ``make hold-top-routed`` and ``make flat-timing`` on ``13_order``:

.. code-block:: text

   taps SS: spread 9.9 ps, limit 20 ps: PASS
   taps FF: spread 8.1 ps, limit 20 ps: PASS
   hold buffers: 8340 cells, 548.0 um2, 6.94% of 7891.7 um2 of cells, limit under 10%: PASS
   hold: SLVT 6931 of 55800 cells, 12.42%, limit 35%: PASS
   func   slow    29.0    0.0     17.9   ...  pass
   func   fast    221.8   0.0     3.3    ...  pass

The sign-off command ran on ``signoff/tsu_order.toml`` in parts, each with its own folder:
``--only timing`` (parasitics, electrical, slack and corners passed; setup +33.3 ps at SS,
hold +16.3 ps at SS and +8.4 ps at FF), and ``--only`` the layout and logic checks (size,
structure, crossings, placement, frozen, equiv, rtl, grid, macros, routing, clocks,
exceptions, constrained and sdc passed; goals failed only on the bench figure, which that
run did not measure), and ``--only power,ir,drc,lvs`` (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``12_version`` (record-1.4)
     - ``13_order``
   * - Setup at SS, sign-off
     - +33.1 ps
     - +33.3 ps
   * - Hold at SS and FF, sign-off
     - +14.9 ps, +8.7 ps
     - +16.3 ps, +8.4 ps
   * - Flat setup at SS, hold at FF
     - +29.8 ps, +3.3 ps
     - +29.0 ps, +3.3 ps
   * - Tap spread at SS and FF
     - 10.0 ps, 8.1 ps
     - 9.9 ps, 8.1 ps
   * - Hold buffers, SLVT share (without spares)
     - 6.98%, 12.42%
     - 6.94%, 12.42%
   * - Workload cycles and read-port use (bench on RTL)
     - 34,866, 93%
     - 34,866, 93%

Bench
-----

Three tests were written from the specification: ``+test=order_stall`` holds the second read
of a batch while 43 to 47 batches follow, ``+test=order_grant`` checks the grant order once
the held read returns with seven younger lanes waiting, and ``+test=order_far`` holds a batch
more than 64 batches behind. On the version copy ``order_stall`` and ``order_far`` ended with
the unit stalled (247 and 32 results owed) and ``order_grant`` with lane 1 granted after seven
lanes whose batches were dealt 40 to 46 batches later. On the order copy all three passed, as
did ``workload`` and ``random``, and the intake paused after 31 batches in every round, so no
batch fell 32 or more behind. ``order_grant`` then checks the order again with 22 batches
answered and seven lanes waiting 23 to 29 batches behind the old one (grants ``6 6 6 6 7 0 1
2 3 4 5``). A first ``order_grant`` counted a later batch's read of the same leaf as a fifth
grant of the old batch, and the count now stops at the old batch's four leaf reads.

The tests run in an initial block of their own. Inlined into the main block, which the
simulator builds as one function, they took the bench's compile from about 16 to 28 minutes.
Split, the build took 16.6 minutes.

The four faults of ``signoff/tsu_order.toml`` were built as benches of their own outside the
sign-off command, and the bench's ``+test=lone_lane,order_stall,order_grant,order_far`` run
was made on each:

.. code-block:: text

   order_window_ignored    order_stall 45: the unit stalled after the held read returned
   order_count_stuck       order_stall 45: the unit stalled after the held read returned
   order_head_unqualified  the query stream took no beat for 2000 cycles (15 beats left)
   order_after_unchecked   BENCH PASS

``order_after_unchecked`` gates the offer for a second claim in a row with the flag of the
first, so a run of one-beat batches can go one number past the window. No test deals one-beat
batches back to back while the window is at its edge, so it survives.

What failed or did not run
--------------------------

* The fault ``order_after_unchecked`` survives the bench (above). It needs a test of one-beat
  batches at the window's edge.

* The existing ``+test=deal`` fails on the order copy: its lone-lane case expects one free
  lane to take 48 one-run batches while the seven others hold their reads, and the window
  stopped it after 17 in a run of the first RTL, as the specification now allows. The test
  has not been brought in line with the specification.
* The bench, mutants, coverage, gate-level, fault and record checks of ``tsu_order`` have
  not run in the sign-off command, and no whole sign-off run of it has been made. Its power
  and IR checks stopped at once, because the spared lane's sign-off report, which they read,
  had not been made on this build. DRC and LVS ran in a part of their own and passed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 893 s
   PASS  drc          3 of 3 items passed, 5265 s
           note: the deck ran on 548 of the die's 2738 windows; --seed draws others
