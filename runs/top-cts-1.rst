top-cts-1: the H-tree and the top's clock tree
==============================================

``make cts-top taps-top`` ran at commit f74f70e, on the placed top of run top-place-2 and
the routed lane's views of run lane-route-1, on four threads in about 45 seconds. Wires are
placement estimates, and all figures here are estimates until the top is routed.

.. code-block:: text

   htree: root at 364.944 184.144 um, branches at x 178.736 551.152 um, columns at x 85.648 271.824 458.064 644.240 um
   htree: level1 arms 186.208 186.208 um
   htree: level2 arms 93.088 93.088 93.088 93.088 um
   cts: 87 clock gates placed amid their registers
   cts: 84 branch buffers for the ungated registers
   cts: lane pins at 266.0 ps, slew 90.0 ps, 218.4 ps inside the lane, target 484.4 ps at the slow corner
   cts: round 5, 0 of 745 leaf nets delayed
   cts: 4551 hold buffers, 317.8 um2, 4.19% of 7585.6 um2 of cells, limit 10%: PASS
   cts: worst slack 15.7 ps, TNS 0.0 ps, worst hold 12.1 ps at the slow and 5.9 ps at the fast corner
   taps SS: spread 9.4 ps, limit 20 ps: PASS
   taps FF: spread 8.6 ps, limit 20 ps: PASS
   insertion SS: 576.0 ps late at u_spine.u_node_ret.beat_bank[210]$_DFF_P_/CLK, limit 595 ps: PASS
   skew SS: 65.8 ps, limit 100 ps: PASS
   insertion FF: 353.8 ps late at u_spine.u_node_ret.beat_bank[36]$_DFF_P_/CLK, limit 595 ps: PASS
   skew FF: 50.2 ps, limit 100 ps: PASS

Tap arrivals (mean of the early and late edges):

.. list-table::
   :header-rows: 1

   * - Tap
     - SS (ps)
     - FF (ps)
   * - ``u_lane0/clk`` to ``u_lane7/clk``
     - 265.0 to 266.9
     - 168.7 to 170.6
   * - ``clock_spine_tap0`` to ``clock_spine_tap3``
     - 273.1 to 274.4
     - 161.9 to 163.8
   * - Spread
     - 9.4
     - 8.6

A spine tap is measured at its buffer's output, where the spine's tree starts.

The spine's trees are balanced to the lane's internal insertion, 218.4 ps at SS as the lane's
view gives it, by delaying early leaves after the tree in five rounds. The latest sink is
a bank of the node-return port register behind one clock gate whose registers spread
over several columns. It ends 265 ps below its tap, 15 ps over the 250 ps planned, and
leaves 19 ps of the 595 ps limit. A copy of that gate for each column gave 554 ps in a
trial, but equivalence could not pair the copied gates, and the copies were left out. A
gate per column in the RTL is the clean fix.

Not yet measured: the routed top's arrivals with extracted wires, sign-off's port-register
skew, and the register clock's tree (about 119 ps of skew estimated at a 10 ns period).
