# Oleaster-TSU

Oleaster-TSU is the batched B+tree search unit of an analytics accelerator, one per HBM3
channel, built in ASAP7 at 1.0 GHz. It takes queries (a 32-bit key and a 16-bit tag) at
four per cycle on an AXI4-Stream, sorts each batch of up to 256 queries by key, deals the
batch to one of eight search lanes, walks a tree of 64-byte nodes in memory through one
512-bit AXI4 read port, and returns one tagged result per query at two per cycle. The top
level `tsu` holds the spine as flat logic and eight placements of one hardened lane,
`tsu_lane`, with six SRAMs each.

![The routed top level: eight lanes, the spine strip between the rows and the power grid](runs/top.png)

The interface is specified in [doc/interface.rst](doc/interface.rst), the plan with its
floorplan, clocking, derived sizes and port budgets in [doc/plan.rst](doc/plan.rst), the
design review in [doc/design_review.rst](doc/design_review.rst), and what chip integration
needs in [doc/integration.rst](doc/integration.rst). The run records are in
[runs/runs.rst](runs/runs.rst), and a picture of the routed lane is
[runs/lane.png](runs/lane.png).

**Status: not signed off. The lane is signed off; the top is not.** The RTL is frozen at
commit 118d3f8 (outline 733.104 x 367.200 um, 269,195.8 um2, from 53% lane utilization).
`make signoff` ran whole from a clean checkout at commit 53f581e (run signoff-1). The lane
partition `tsu_lane` gave SIGNOFF PASS, and every script of the project but one passed: floorplan,
tap arrivals, hold buffers and Vt mix, flat timing across both levels in both modes at SS
and FF, scan shift through all 40 chains, the four-state reset check, the reset-pin check
and the node-return latency. The IR-share script fails on the top's drop. The top `tsu` passed 26 of its checks, timing and LVS among
them, and fails three: slew at six pins (up to 367.6 ps against 320 ps), DRC (733 markers
of M6.W.2 at the power via stacks and 2 of M4.S.2), and its share of the static IR drop
(12.7% against 1.4%, open). Each miss is in `signoff/pending` with its figure and cause.
The figures below come from the runs named in the last column; run signoff-1 gives the
commits.

## Targets and results

Placed figures use ideal clocks and estimated wires. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1,000 ps at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +93.8 ps (SS), hold +3.6 ps (FF), extracted | signoff-1 |
| Core clock, top | as above | setup +64.8 ps (SS), hold +7.9 ps (FF), +29.2 ps (SS), extracted | signoff-1 |
| Flat timing across both levels | as above, both modes | func: setup +72.0 ps (SS), hold +19.2 ps (SS), +3.2 ps (FF); shift: hold +19.2 ps (SS), +3.2 ps (FF) | signoff-1 |
| Paths across the lane boundary | as above | setup +114.0 ps into lanes, +122.0 ps out of lanes (SS); hold +75.7 and +51.4 ps (FF) | signoff-1 |
| Lane size | about 26,000 cells, COMPARE_WIDTH 2 to 4 | 24,158 cells at width 4 | lane-signoff-3 |
| Spine size | about 16,000 cells | 25,183 cells at synthesis | signoff-1 |
| Lane utilization | 53% | 52.9% at the floorplan (cells and macros over the core), 58.5% placed | lane-route-2 |
| Outline | about 2:1 | 733.104 x 367.200 um, aspect 1.996 | signoff-1 |
| Channels between lanes | at most 12 um | 11.664 um | signoff-1 |
| Read-port use, workload | at least 90% | 93% | bench `+test=workload`, lane-signoff-3 |
| Lane insertion delay | 595 ps at the top, 250 ps of it in the lane | 238.1 ps SS, 144.3 ps FF | lane-route-2 |
| Lane skew | 100 ps | 16.8 ps SS (sign-off), 15.8 ps FF | lane-signoff-3, lane-route-2 |
| Tap arrivals within 20 ps | SS and FF | 19.4 ps at SS, 13.0 ps at FF, extracted | signoff-1 |
| Insertion delay | at most 595 ps, pin to any flop or SRAM | 553.2 ps at SS, 338.3 ps at FF, extracted | signoff-1 |
| Skew | 100 ps | 69.4 ps at SS, 42.2 ps at FF in the spine, extracted (70.5 ps in sign-off) | signoff-1 |
| Hold buffers | under 10% of cell area | 7.20% in the lane, 8.08% in the top's own cells | signoff-1 |
| SLVT share | at most 35% of cells | 1.20% in the lane, 12.87% in the top's own cells | signoff-1 |
| Static IR drop | 2% per rail: 0.6% in a lane and 1.4% at the top | 0.31% in the lane; 12.66% (VDD) and 12.04% (VSS) at the top from the assumed bumps, open (6.44% with a stronger M9, run ir-1) | signoff-1, ir-1 |
| Node return | write at most 5 cycles after the pins | edge 5 for the farthest lanes, edge 3 for the nearest | `make check-return-latency` |
| DRC, lane | no error beyond a stock block's | 0 judged markers | signoff-1 |
| DRC, top | no error beyond a stock block's | 735 judged markers (733 M6.W.2, 2 M4.S.2), open | signoff-1 |
| Slew, top | Liberty's 320 ps | 6 pins over, up to 367.6 ps, open | signoff-1 |
| LVS | pass | pass at both levels | signoff-1 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | signoff-1 |

## Building

The flow needs the ASAP7 kit and OpenROAD-flow-scripts' platform files as installed on
this machine, and the synthesis, place-and-route, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst) with their versions and the step each one runs.
The sign-off command `signoff` must be installed: it is the project's sign-off, and only
its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The CI checks (the test command; `.ci/run` installs what it needs and calls it) |
| `make synth` | Synthesizes both levels |
| `make place-lane`, `make views-lane` | Lane through placement; through clock tree, routing, GDS and views |
| `make measure-lane` | Insertion, skew, SRAM lead, hold-buffer area, SLVT share and utilization of the routed lane |
| `make place-top congestion-top` | Top through placement and a global route |
| `make cts-top taps-top` | The H-tree and the spine's clock trees, and the tap-arrival table |
| `make route-top finish-top taps-top-routed` | Top routing, fill, GDS and the tap table on extracted wires |
| `make eq` | Equivalence of each netlist with the RTL |
| `make checks` | Scan shift through every chain, the four-state reset check, the reset-pin netlist check and the node-return latency |
| `make hold-top-routed` | Hold buffers per clock tap and the SLVT share of the routed top |
| `make check-floorplan-top` | Outline, lane places and orientation, channels, pins, chains and layers of the placed top |
| `make flat-timing` | Timing across both levels, each mode and corner |
| `make bump-sources`, `make ir-share` | The top's bump feed points from its grid, and each level's IR drop against its share |
| `make views-top`, `make handoff` | The block's LEF and Liberty at each corner, and the hand-off folder `build/handoff` |
| `make signoff` | Rebuilds both levels to GDS, runs `signoff` on the lane and then the top, and runs every script above |
| `make picture-lane picture-top` | The layout pictures in runs/ |

`make test` runs the model's tests; sign-off's lock, design, bench, mutant and coverage
checks at both levels; the lane through global placement with its floorplan check, an
early sign-off run and equivalence with the RTL; the reset and node-return checks; an
early sign-off run of the top on its synthesized netlist; and the reset-pin netlist
check. It prints `N passed, N failed`.

A stage reruns when the content of its inputs changes, not their dates. Keep `build/` as a
link to a folder outside the checkout so that a clean checkout starts empty.

## Open items

- Top DRC: 733 markers of M6.W.2 where the M5 to M8 via stacks land on M6 with pads as
  tall as the 1.6 um M8 straps, and 2 markers of M4.S.2 inside `u_lane6`.
- Top slew: six pins over the limit on one inverter's net, seen only with the sign-off
  extraction; an ECO round on the routed top with those parasitics is the next step.
- Top IR drop: 12.7% against the top's share of 1.4%. The M8 and M9 straps are too thin
  and sparse for the assumed bumps (28 of 105 over no strap of their rail), and a wider,
  denser M9 (run ir-1) halved the drop only. The check draws each lane's power at one node.
- The tap spread is 19.4 ps at SS against the limit of 20 ps, with little margin.
- The spine is 25,183 cells against the estimate of about 16,000; the per-lane request
  queues (2,432 flops) are kept because the node round trip needs them.
- The bench's case for a 1 ns core reset (`+test=pulse`) failed on the earlier RTL only on
  its reset-window checks; the lost status transfer that the review case describes was not
  reproduced. The case for a dealer acting on a stale free status (`+test=deal`) failed,
  through the lane's assertion that no batch is written into a batch SRAM in use, on a
  scratch copy of the RTL whose dealer ignored its pending flags.
- At power-on the bench starts its port checks at a fixed time, so the first cycles of the
  first core reset window are not checked.
- The drc check judges a sample of windows (47 of 234 in the lane, 548 of 2738 at the
  top), so markers in the other windows are not seen.
