# Oleaster-TSU

Oleaster-TSU is the batched B+tree search unit of an analytics accelerator, one per HBM3
channel, built in ASAP7 at 1.0 GHz. It takes queries (a 32-bit key and a 16-bit tag) at
four per cycle on an AXI4-Stream, sorts each batch of up to 256 queries by key, deals the
batch to one of eight search lanes, walks a tree of 64-byte nodes in memory through one
512-bit AXI4 read port, and returns one tagged result per query at two per cycle. The top
level `tsu` holds the spine as flat logic and eight placements of one hardened lane,
`tsu_lane`, with six SRAMs each.

![The top level after placement: eight lanes, the spine strip and the power grid](runs/top.png)

The interface is specified in [doc/interface.rst](doc/interface.rst), the plan with its
floorplan, clocking and derived sizes in [doc/plan.rst](doc/plan.rst), and the design
review in [doc/design_review.rst](doc/design_review.rst). The run records are in
[runs/runs.rst](runs/runs.rst), and a picture of the routed lane is
[runs/lane.png](runs/lane.png).

**Status: not signed off.** Both levels are routed and streamed to GDS, the top with the
lane's layout in all eight places, and each has had one whole sign-off run (runs
lane-signoff-1 and top-signoff-1). The lane failed on one DRC marker; the top fails
shift-mode hold on scan hops between its two clock domains and lacks input buffers on
seven read-port pins. Neither level has a figure record yet, so neither run can pass.
Every open item is in `signoff/pending`. The RTL is not frozen. Open items are in
`signoff/pending` and under "Open items" below.

## Targets and results

Figures come from the runs named in the last column; each run record gives its commit.
Placed figures use ideal clocks and estimated wires. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1,000 ps at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +93.7 ps (SS), hold +3.1 ps (FF), extracted | lane-signoff-1 |
| Core clock, top | as above | routed: setup +38.0 ps (SS), hold +8.5 ps (FF) | top-route-1 |
| Flat timing across both levels | as above, both modes | func: +50.8 ps setup (SS), +3.1 ps hold (FF); shift: hold -232.8 ps (SS), open | flat-1 |
| Paths across the lane boundary | as above | +106.3 ps into lanes, +167.4 ps out of lanes (placed) | top-place-2 |
| Lane size | about 26,000 cells, COMPARE_WIDTH 2 to 4 | 24,158 cells at width 4 | synth-1, lane-route-1 |
| Spine size | about 16,000 cells | 24,482 cells | top-place-2 |
| Lane utilization | 53% | 52.9% at the floorplan (cells and macros over the core) | lane-route-1 |
| Outline | about 2:1 | 733.104 x 367.200 um | top-place-2 |
| Channels between lanes | at most 12 um | 11.664 um | top-place-2 |
| Read-port use, workload | at least 90% | 93% | bench `+test=workload` |
| Lane insertion delay | 595 ps at the top, 250 ps of it in the lane | 238.0 ps SS, 143.9 ps FF | lane-route-1 |
| Lane skew | 100 ps | 16.8 ps SS, 15.2 ps FF | lane-route-1 |
| Tap arrivals within 20 ps | SS and FF | 19.0 ps at SS, 12.1 ps at FF, extracted | top-route-1 |
| Insertion delay | at most 595 ps, pin to any flop or SRAM | 536.3 ps at SS, 329.2 ps at FF, extracted | top-route-1 |
| Skew | 100 ps | 70.2 ps at SS in the spine, extracted | top-route-1 |
| Hold buffers | under 10% of cell area | 7.2% in the lane, 4.19% in the spine | lane-route-1, top-cts-1 |
| SLVT share | at most 35% of cells | 1.2% in the lane | lane-route-1 |
| Static IR drop | 0.6% in a lane, 1.4% at the top | 0.30% in the lane; the top's check passes, fed over all its M9 pins (an estimate) | lane-signoff-1, top-signoff-1 |
| Node return | write at most 5 cycles after the pins | edge 5 for the farthest lanes, edge 3 for the nearest | `make check-return-latency` |
| DRC, lane | no error beyond a stock block's | 1 marker (V0.M1.AUX.3) | lane-signoff-1 |
| LVS | pass | pass at both levels | lane-signoff-1, top-signoff-1 |
| DRC, top | no error beyond a stock block's | not recorded | |
| Coverage | 90% of lines and branches | 100% and 100% in the lane | lane-signoff-1 |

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
| `make checks` | Scan shift through every chain, the four-state reset check and the node-return latency |
| `make flat-timing` | Timing across both levels, each mode and corner |
| `make picture-lane picture-top` | The layout pictures in runs/ |

`make test` runs the model's tests; sign-off's lock, design, bench and mutant checks at
both levels; the lane through global placement with its floorplan check, an early
sign-off run and equivalence with the RTL; the reset and node-return checks; and an early
sign-off run of the top on its synthesized netlist. It prints `N passed, N failed`.

A stage reruns when the content of its inputs changes, not their dates. Keep `build/` as a
link to a folder outside the checkout so that a clean checkout starts empty.

## Open items

- Top: shift-mode hold fails on scan hops between the two clock domains, because the
  spine's chains are stitched by location alone; each chain must keep to one domain.
- Top: seven read-port inputs reach logic with no input buffer.
- Top: IR drop fed from real bump positions, and the top's DRC result.
- Top: the tap spread is 19.0 ps against 20 ps at SS; the western lanes' clock pins are
  9 ps late where the column repeaters' outputs run beside their branches.
- Lane: one DRC marker (V0.M1.AUX.3) to clear by an ECO stage on the routed database;
  the figure record (`runs/signoff.csv`) once the figures settle.
- Mutants: the sign-off bars are met at both levels, but some mutants survive and are
  getting better tests.
- The spine is 24,482 cells against the estimate of about 16,000; the per-lane request
  queues (2,432 flops) are kept because the node round trip needs them.
- RTL freeze, coverage in CI, and `make signoff` across both levels.
