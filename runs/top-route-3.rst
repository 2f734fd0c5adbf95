top-route-3: the top on the RTL with the reset and ENABLE fixes
===============================================================

``make finish-top taps-top-routed check-floorplan-top`` at commit 118d3f8 (both reset
edges synchronized, the core reset held 64 cycles, the quiet interval restarted by
dropped beats, batches closed on ENABLE 0), with the flow of commit ebbdbb2 and the lane
of run lane-route-2, eight threads, 4 minutes from synthesis to the tap table.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2 (RTL of ff1f65e)
     - top-route-3 (RTL of 118d3f8)
   * - Cells at synthesis (spine), flops
     - 24,482
     - 25,183, 9,795 flops, 0.6% SLVT
   * - Setup WNS at SS, placed
     - +18.1 ps
     - -59.7 ps (TNS -964.7 ps)
   * - Setup WNS at SS, clock tree
     - +2.0 ps
     - +16.0 ps
   * - Hold buffers after the tree
     - not recorded
     - 4,872 cells, 4.38% of the spine's cell area
   * - Global-route overflow, before and after repair
     - 720, 663
     - 464, 444
   * - Setup WNS at SS, global route / final
     - +20.6 / +27.0 ps
     - +30.4 / +33.5 ps
   * - Hold at SS / FF, final
     - +16.1 / +8.3 ps
     - +21.7 / +6.3 ps
   * - Router DRC, routed and filled
     - 0
     - 0
   * - Tap spread SS / FF
     - 18.8 / 11.7 ps
     - 14.5 / 8.6 ps
   * - Insertion SS / FF
     - 530.9 / 326.4 ps
     - 541.3 / 332.7 ps
   * - Skew SS / FF
     - 63.9 / 37.6 ps
     - 66.0 / 37.0 ps

The placed miss is an arbiter path (``u_spine.u_node_arb.waiting[4]`` to
``out_entry_q[24]``, 1,007 ps of logic and repeaters against 947.5 ps) that the RTL change
did not touch. Synthesis laid out the netlist differently, and the repair after the clock
tree closed it. The latest sinks are the node-return banks at the west end of the strip
(``u_spine.u_node_ret.beat_bank[40]``, 541.3 ps at SS against the 595 ps limit).

Tap arrivals on extracted wires:

.. code-block:: text

   tap                       SS (ps)    FF (ps)
   u_lane0/clk                 252.0      168.5
   u_lane1/clk                 250.1      167.0
   u_lane2/clk                 247.5      164.8
   u_lane3/clk                 249.4      166.3
   u_lane4/clk                 251.9      168.5
   u_lane5/clk                 250.3      167.2
   u_lane6/clk                 247.6      164.9
   u_lane7/clk                 249.1      165.9
   clock_spine_tap0/Y          260.7      162.7
   clock_spine_tap1/Y          262.0      165.2
   clock_spine_tap2/Y          258.6      162.5
   clock_spine_tap3/Y          257.7      160.0
   taps SS: spread 14.5 ps, limit 20 ps: PASS
   taps FF: spread 8.6 ps, limit 20 ps: PASS

The global route still starts the detailed route with 444 tracks over capacity in the
strip, and the detailed route ends with none. The floorplan check passed (8 chains of 143
to 1,376 flops, channels 11.66 µm) and its self-test caught 4 of 4 broken copies. The
equivalence proof of the routed netlist against the RTL passed.
