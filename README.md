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

**Status: the lane is signed off; the top is not yet.** The RTL is frozen at commit
118d3f8 (outline 733.104 x 367.200 um, 269,195.8 um2, from 53% lane utilization). The lane
partition `tsu_lane` gave SIGNOFF PASS in run lane-signoff-3 at commit bb85ec0. The top
`tsu` is routed and streamed to GDS with the lane's layout in all eight places, and flat
timing across both levels passes in both modes at SS and FF (run flat-3). The top's whole
sign-off run is recorded in run top-signoff-2; its verdict and any misses are under
"Open items" and in `signoff/pending`. The figures below come from the runs named in the
last column, at the commits that their records give (2b613d4 for the top).

## Targets and results

Placed figures use ideal clocks and estimated wires. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1,000 ps at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +93.8 ps (SS), hold +3.6 ps (FF), extracted | lane-signoff-3 |
| Core clock, top | as above | routed: setup +42.9 ps (SS), hold +27.1 ps (SS), +8.8 ps (FF) | top-route-4 |
| Flat timing across both levels | as above, both modes | func: setup +67.6 ps (SS), hold +19.2 ps (SS), +3.2 ps (FF); shift: hold +19.2 ps (SS), +3.2 ps (FF) | flat-3 |
| Paths across the lane boundary | as above | setup +137.1 ps into lanes, +139.3 ps out of lanes (SS); hold +75.3 and +51.6 ps (FF) | flat-3 |
| Lane size | about 26,000 cells, COMPARE_WIDTH 2 to 4 | 24,158 cells at width 4 | lane-signoff-3 |
| Spine size | about 16,000 cells | 25,183 cells at synthesis | top-route-3 |
| Lane utilization | 53% | 52.9% at the floorplan (cells and macros over the core), 58.5% placed | lane-route-2 |
| Outline | about 2:1 | 733.104 x 367.200 um, aspect 1.996 | top-route-4 |
| Channels between lanes | at most 12 um | 11.664 um | top-route-4 |
| Read-port use, workload | at least 90% | 93% | bench `+test=workload`, lane-signoff-3 |
| Lane insertion delay | 595 ps at the top, 250 ps of it in the lane | 238.1 ps SS, 144.3 ps FF | lane-route-2 |
| Lane skew | 100 ps | 16.8 ps SS (sign-off), 15.8 ps FF | lane-signoff-3, lane-route-2 |
| Tap arrivals within 20 ps | SS and FF | 18.5 ps at SS, 12.9 ps at FF, extracted | top-route-4 |
| Insertion delay | at most 595 ps, pin to any flop or SRAM | 554.3 ps at SS, 339.5 ps at FF, extracted | top-route-4 |
| Skew | 100 ps | 70.5 ps at SS, 42.6 ps at FF in the spine, extracted | top-route-4 |
| Hold buffers | under 10% of cell area | 7.20% in the lane, 8.08% in the top's own cells | lane-route-2, top-route-4 |
| SLVT share | at most 35% of cells | 1.20% in the lane, 12.85% in the top's own cells | lane-route-2, top-route-4 |
| Static IR drop | 2% per rail: 0.6% in a lane and 1.4% at the top | 0.31% in the lane; the top's figure is in top-signoff-2 | lane-signoff-3, top-signoff-2 |
| Node return | write at most 5 cycles after the pins | edge 5 for the farthest lanes, edge 3 for the nearest | `make check-return-latency` |
| DRC, lane | no error beyond a stock block's | 0 judged markers | lane-signoff-3 |
| LVS, lane | pass | pass | lane-signoff-3 |
| Coverage | 90% of lines and branches | 100% and 100% in the lane | lane-signoff-3 |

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

- Top: the verdict of its whole sign-off run (run top-signoff-2) and each miss that it
  lists, in `signoff/pending`.
- Top: the tap spread is 18.5 ps at SS against the limit of 20 ps, with little margin.
- `make signoff` has not yet been run whole from a clean checkout. Its steps were run one
  by one in this checkout (runs lane-route-2, lane-signoff-3, top-route-4, flat-3).
- The spine is 25,183 cells against the estimate of about 16,000; the per-lane request
  queues (2,432 flops) are kept because the node round trip needs them.
- The bench's case for a 1 ns core reset (`+test=pulse`) failed on the earlier RTL only on
  its reset-window checks; the lost status transfer that the review case describes was not
  reproduced. The case for a dealer acting on a stale free status (`+test=deal`) failed,
  through the lane's assertion that no batch is written into a batch SRAM in use, on a
  scratch copy of the RTL whose dealer ignored its pending flags.
- At power-on the bench starts its port checks at a fixed time, so the first cycles of the
  first core reset window are not checked.
- 28 of the 105 assumed bumps lie over no M9 strap of their rail and feed nothing in the
  IR analysis, because the straps' 21.6 um pitch does not follow the 50 um bump grid.
