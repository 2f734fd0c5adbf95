top-route-4: the top with chain 39 on clk_reg and the input-hold margin
=======================================================================

Two rebuilds of the top from its floorplan, on the RTL of commit 118d3f8, eight threads,
about four minutes each.

The first followed a whole top sign-off run that was stopped after its crossings check
failed on two items: ``scan_out[39]``, driven by the last ``clk_reg`` flop of chain 39,
was timed on ``clk`` in functional mode, and the core-side synchronizers of the two
handshakes are cleared by the synchronized core reset, which their ``[[crossing]]`` entry
did not name. The functional constraints put ``scan_in[39]`` and ``scan_out[39]`` on
``clk_reg``, and the entry names the reset under ``gated_by``. Because the constraints
feed all stages, the layout changed. Flat timing of that layout then failed hold at the
read port (run flat-3).

The second added the flow's 40 ps margin on input hold at the read port and the query
and result streams, at commit 2b613d4.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - first rebuild
     - top-route-4
   * - Setup WNS at SS, placed
     - -59.7 ps
     - -69.6 ps
     - -69.6 ps
   * - Setup WNS at SS, clock tree
     - +16.0 ps
     - +22.8 ps
     - +8.7 ps
   * - Global-route overflow, before and after repair
     - 464, 444
     - 635, 571
     - 504, 464
   * - Setup WNS at SS, final
     - +33.5 ps
     - +30.6 ps
     - +42.9 ps
   * - Hold at SS / FF, final (top alone)
     - +21.7 / +6.3 ps
     - +8.1 / +6.5 ps
     - +27.1 / +8.8 ps
   * - Router DRC with fill
     - 0
     - 0
     - 0
   * - Tap spread SS / FF
     - 14.5 / 8.6 ps
     - 17.8 / 12.6 ps
     - 18.5 / 12.9 ps
   * - Insertion SS / FF
     - 541.3 / 332.7 ps
     - 550.7 / 336.8 ps
     - 554.3 / 339.5 ps
   * - Skew SS / FF
     - 66.0 / 37.0 ps
     - 67.3 / 40.9 ps
     - 70.5 / 42.6 ps
   * - Hold buffers, share of the top's cell area
     - 7,385, 6.34%
     - 8,008, 6.85%
     - 9,177, 8.08%
   * - SLVT share of the top's cells
     - 13.66%
     - 13.65%
     - 12.85%
   * - Flat hold at SS / FF
     - +2.5 / +3.2 ps
     - -21.9 / 0.0 ps
     - +19.2 / +3.2 ps

Tap arrivals and insertion per tap on extracted wires (``make taps-top-routed``):

.. code-block:: text

   tap                       SS (ps)    FF (ps)  spread (ps)
   u_lane0/clk                 255.0      171.0         12.9
   u_lane1/clk                 253.0      169.3         11.1
   u_lane2/clk                 246.4      164.6          6.5
   u_lane3/clk                 246.3      164.2          6.1
   u_lane4/clk                 255.0      171.0         12.9
   u_lane5/clk                 253.0      169.3         11.2
   u_lane6/clk                 246.6      164.8          6.7
   u_lane7/clk                 246.2      164.1          6.0
   clock_spine_tap0/Y          264.0      165.4         17.7
   clock_spine_tap1/Y          264.7      167.2         18.5
   clock_spine_tap2/Y          258.1      162.5         11.9
   clock_spine_tap3/Y          254.8      158.1          8.6
   taps SS: spread 18.5 ps, limit 20 ps: PASS
   taps FF: spread 12.9 ps, limit 20 ps: PASS

   tap                     sinks   SS insertion    SS skew   FF insertion    FF skew
   u_lane0/clk              lane          471.9          -          305.4          -
   u_lane2/clk              lane          463.6          -          299.2          -
   clock_spine_tap0/Y       3665          518.1       58.1          318.0       36.0
   clock_spine_tap1/Y        642          477.8       30.2          296.6       17.3
   clock_spine_tap2/Y        647          470.1       18.2          297.3       16.9
   clock_spine_tap3/Y       4691          494.0       39.0          304.9       29.4
   insertion SS: 554.3 ps late at u_spine.u_node_ret.beat_bank[84]$_DFF_P_/CLK, limit 595 ps: PASS

Hold buffers per tap (``make hold-top-routed``): 4,870 below spine tap 0 (345.9 µm²),
194 below tap 1, 69 below tap 2 and 4,044 below tap 3 (271.2 µm²), none at a lane pin,
and 9,177 in all, 634.1 µm², 8.08% of 7,850.3 µm² of the top's cells (limit under 10%). Most
of them sit on scan hops and on the read port's inputs. The lanes' rows of that table
are 0 because the lanes' hold buffers are inside the lane (7.20%, run lane-route-2).

The tap spread came to 18.5 ps at SS against the limit of 20 ps, with spine taps 0 and 1
latest. It has little margin, and a change to the strip's placement can cross it.
