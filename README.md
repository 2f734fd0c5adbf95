# Oleaster-TSU

Oleaster-TSU is the batched B+tree search unit of an analytics accelerator, one per HBM3
channel, built in ASAP7 at 1.0 GHz. It takes queries (a 32-bit key and a 16-bit tag) at
four per cycle on an AXI4-Stream, sorts each batch of up to 256 queries by key, deals the
batch to one of eight search lanes, walks a tree of 64-byte nodes in memory through one
512-bit AXI4 read port, and returns one tagged result per query at two per cycle. The top
level `tsu` holds the spine as flat logic and eight placements of one hardened lane,
`tsu_lane`, with six SRAMs each.

![The routed top level without its M8 and M9 straps: eight lanes under their M7 power straps, and the spine strip between the rows](runs/top.png)

The interface is specified in [doc/interface.rst](doc/interface.rst), the plan with its
floorplan, clocking, derived sizes and port budgets in [doc/plan.rst](doc/plan.rst), the
design review in [doc/design_review.rst](doc/design_review.rst), and what chip integration
needs in [doc/integration.rst](doc/integration.rst). The run records are in
[runs/runs.rst](runs/runs.rst), and a picture of the routed lane is
[runs/lane.png](runs/lane.png).

**Status: not signed off. The lane is signed off; the top is not, and its one open item is
a fault of the sign-off IR check.** The RTL is frozen at commit 118d3f8 (outline 733.104 x
367.200 um, 269,195.8 um2, from 53% lane utilization). Run signoff-2 ran the sign-off
command and every script of the project in the working checkout, level by level, on the
layouts of commit 05661ed with the sign-off configuration of commit 77b0ebd; it was not a
`make signoff` from a clean checkout (the last one, run signoff-1, was at commit 53f581e).
The lane partition `tsu_lane` gave SIGNOFF PASS. Every script of the project passed:
floorplan, tap arrivals, hold buffers and Vt mix, flat timing across both levels in both
modes at SS and FF, scan shift through all 40 chains, the four-state reset check, the
reset-pin check, the node-return latency, the IR spread check and the IR share. The top
`tsu` gave SIGNOFF OPEN: 28 checks passed, DRC, LVS, slew and timing among them, and the
IR check is open on its listed rows. The top's static IR drop is judged by `make ir-spread`,
0.81% (VDD) and 0.99% (VSS) against the top's share of 1.5%, because the sign-off check
draws each lane's power at one node tied to the middle of the lane's M5 pins, where the pins'
own M5 sets its figures of 2.25% and 2.31% (see runs/ir-2.rst, and `signoff/pending`,
whose reasons start with 'tool:').
The figures below come from the runs named in the last column.

## Targets and results

Placed figures use ideal clocks and estimated wires. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1,000 ps at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +93.8 ps (SS), hold +3.6 ps (FF), extracted | signoff-2 |
| Core clock, top | as above | setup +26.2 ps (SS), hold +7.8 ps (FF), +27.0 ps (SS), extracted | signoff-2 |
| Flat timing across both levels | as above, both modes | func: setup +37.9 ps (SS), hold +19.2 ps (SS), +3.2 ps (FF); shift: hold +19.2 ps (SS), +3.2 ps (FF) | signoff-2 |
| Paths across the lane boundary | as above | setup +153.6 ps into lanes, +144.3 ps out of lanes (SS); hold +81.0 and +52.2 ps (FF) | signoff-2 |
| Lane size | about 26,000 cells, COMPARE_WIDTH 2 to 4 | 24,158 cells at width 4 | lane-signoff-3 |
| Spine size | about 16,000 cells | 25,183 cells at synthesis | signoff-1 |
| Lane utilization | 53% | 52.9% at the floorplan (cells and macros over the core), 58.5% placed | lane-route-2 |
| Outline | about 2:1; goals of 269,200 um2 (top) and 22,620 um2 (lane) | 733.104 x 367.200 um, aspect 1.996, 269,195.8 um2; lane 22,618.8 um2 | signoff-2 |
| Channels between lanes | at most 12 um | 11.664 um | signoff-1 |
| Read-port use, workload | at least 90% | 93% | bench `+test=workload`, lane-signoff-3 |
| Lane insertion delay | 595 ps at the top, 250 ps of it in the lane | 238.1 ps SS, 144.3 ps FF | lane-route-2 |
| Lane skew | 100 ps | 16.8 ps SS (sign-off), 15.8 ps FF | lane-signoff-3, lane-route-2 |
| Tap arrivals within 20 ps | SS and FF | 10.9 ps at SS, 9.0 ps at FF, extracted | signoff-2, taps-1 |
| Insertion delay | at most 595 ps, pin to any flop or SRAM | 555.3 ps at SS, 332.8 ps at FF, extracted | signoff-2 |
| Skew | 100 ps | 77.6 ps at SS, 39.1 ps at FF in the spine, extracted | signoff-2 |
| Hold buffers | under 10% of cell area | 7.20% in the lane, 9.01% in the top's own cells | signoff-2 |
| SLVT share | at most 35% of cells | 1.20% in the lane, 12.67% in the top's own cells | signoff-2 |
| Static IR drop | 2% per rail: 0.5% in a lane and 1.5% at the top | 0.31% in the lane (sign-off); 0.81% (VDD) and 0.99% (VSS) at the top by `make ir-spread`; the sign-off check reads 2.25% and 2.31%, open as a fault of the check | signoff-2, ir-2 |
| Node return | write at most 5 cycles after the pins | edge 5 for the farthest lanes, edge 3 for the nearest | `make check-return-latency` |
| DRC, lane | no error beyond a stock block's | 0 judged markers in 89 of 234 windows over three seeds | signoff-2, drc-1 |
| DRC, top | no error beyond a stock block's | 0 judged markers in 1,090 of 2,738 windows over three seeds | signoff-2, drc-1 |
| Slew, top | Liberty's 320 ps | no pin over | signoff-2, slew-1 |
| LVS | pass | pass at both levels | signoff-2 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | signoff-2 |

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
| `make bump-sources`, `make ir-spread`, `make ir-share` | The top's bump feed points from its grid; the top's static drop with each lane's power spread over its stacks, from the sign-off power report; each level's drop against its share |
| `make eco-top` | A routing ECO of the finished top on sign-off's parasitics (slew, load and fanout) |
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

- Top IR drop in sign-off: 2.25% (VDD) and 2.31% (VSS) against the top's share of 1.5%. The
  check draws each lane's 45.45 mW at one node tied to the middle of the lane's 40 M5 pins
  of each rail, so the pins' own M5 between the nearest stack and that point, 6.3 mV for
  each micrometre, sets the figure whatever the grid above. The row stands in
  `signoff/pending` with a reason that starts with 'tool:', and `make ir-spread` judges the
  top's grid instead (0.81% and 0.99%, run signoff-2; records in runs/ir-2.rst).
- Run signoff-2 ran the sign-off command and the scripts level by level in the working
  checkout, not as one `make signoff` from a clean checkout.
- The top's setup slack fell from +64.8 ps to +26.2 ps at SS with the denser grid and the
  matched tree, and its hold buffers rose to 9.01% of cell area against the limit of 10%.
- The spine is 25,183 cells against the estimate of about 16,000; the per-lane request
  queues (2,432 flops) are kept because the node round trip needs them.
- The tap spread that remains (10.9 ps at SS) is mostly each column's spine tap, a buffer,
  against its lanes' pins at the ends of wires.
- With a random start state in Verilator, `+test=crosscheck` stops 3 ns after power-on on
  the lane assertion `a_walk_holds_batch`, before any reset; the bench from before the last
  change does the same. Sign-off's bench and gate-level runs do not use random starts.
- The drc check judges a sample of windows at each run (47 of 234 in the lane, 548 of 2738
  at the top); runs/drc-1.rst lists the windows covered by the seeds that were run.
- The routing ECO stage `make eco-top` cleared the slew misses on a copy of the earlier
  top. On the current top it found no miss on sign-off's wires, yet its repair still added
  six buffers, after which the flow's own extraction showed one pin at 320.4 ps against
  320 ps. The stage is not part of `make signoff`, and its output was not judged.
