# Oleaster-TSU

Oleaster-TSU is the batched B+tree search unit of an analytics accelerator, one per HBM3
channel, built in ASAP7 at 1.0 GHz. It takes queries (a 32-bit key and a 16-bit tag) at
four per cycle on an AXI4-Stream, sorts each batch of up to 256 queries by key, assigns the
batch to one of eight search lanes, traverses a tree of 64-byte nodes in memory through one
512-bit AXI4 read port, and returns one tagged result per query at two per cycle. The top
level `tsu` contains the spine as flat logic and eight instances of one hardened lane,
`tsu_lane`, each with six SRAMs.

![The routed top level without its M8 and M9 straps, showing the eight lanes under their M7 power straps and the spine strip between the rows](runs/top.png)

**Status: release 1.0, not signed off.** The lane is signed off with the release criteria.
The top is not: its one open sign-off item is its static IR drop, which is a design miss.

Release run `release-1.0` ([runs/release-1.0.rst](runs/release-1.0.rst)) ran `make
signoff` from a clean checkout of commit 187815a, with the sign-off run of the lane using
the release criteria (`--release`), then `make handoff`, and then `signoff run --release`
on the top. The RTL is frozen at commit 118d3f8.

- `tsu_lane` gave SIGNOFF PASS with `--release` (29 checks passed).
- `tsu` gave SIGNOFF OPEN. 29 checks passed, among them DRC, LVS, slew and timing, and the
  IR check is open on its two listed rows. With `--release`, which accepts no open item,
  the top gave SIGNOFF FAIL with the same 29 checks passing and only the IR check failing.
- All project scripts passed: floorplan, tap arrivals, hold buffers and Vt mix,
  flat timing across both levels in both modes at SS and FF, scan shift through all 40
  chains, the four-state reset check, the reset-pin check, the node-return latency, the IR
  spread script and the IR share script. The last two do not bound the drop (see below).
- The sign-off IR check reads 2.254% (VDD) and 2.306% (VSS) at the top against the
  top-level share of 1.5%. The two rows of the check are listed in `signoff/pending` as a
  design miss. The top's power grid places no via stack over the two bus bands, so the
  current of the logic next to the pin edge of `u_lane0` to `u_lane3` and `u_lane5` to
  `u_lane7` reaches the grid only along the lanes' 0.12 µm M5 pins, an estimated 30 to 42
  mV (4 to 6%) on M5 alone in the top row. Neither `make ir-spread` (0.813% and 0.987%)
  nor the lane's own check (0.305%) counts that M5, so their figures are not a bound and
  the IR share script's pass does not show that the 2% holds (see Open items).

All figures below come from run release-1.0 unless the last column names another run.

## Targets and results

Placed figures use ideal clocks and estimated wires. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1,000 ps at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +93.8 ps (SS), hold +3.6 ps (FF), extracted | release-1.0 |
| Core clock, top | as above | setup +26.2 ps (SS), hold +7.8 ps (FF), +27.0 ps (SS), extracted | release-1.0 |
| Flat timing across both levels | as above, both modes | func: setup +37.9 ps (SS), hold +19.2 ps (SS), +3.2 ps (FF); shift: hold +19.2 ps (SS), +3.2 ps (FF) | release-1.0 |
| Paths across the lane boundary | as above | setup +153.6 ps into lanes, +144.3 ps out of lanes (SS); hold +81.0 and +52.2 ps (FF); by port group in doc/integration.rst | release-1.0 |
| Lane size | about 26,000 cells, COMPARE_WIDTH 2 to 4 | 24,158 cells at width 4 | release-1.0 |
| Spine size | about 16,000 cells | 25,183 cells at synthesis | release-1.0 |
| Lane utilization | 53% | 52.9% at the floorplan (cells and macros over the core), 58.5% placed | release-1.0 |
| Outline | about 2:1; goals of 269,200 um2 (top) and 22,620 um2 (lane) | 733.104 x 367.200 um, aspect 1.996, 269,195.8 um2; lane 22,618.8 um2 | release-1.0 |
| Channels between lanes | at most 12 um | 11.664 um | release-1.0 |
| Read-port use, workload | at least 90% | 93% | bench `+test=workload`, release-1.0 |
| Lane insertion delay | 595 ps at the top, 250 ps of it in the lane | 238.1 ps SS, 144.3 ps FF | release-1.0 |
| Lane skew | 100 ps | 16.8 ps SS (sign-off), 15.8 ps FF | release-1.0 |
| Tap arrivals within 20 ps | SS and FF | 10.9 ps at SS, 9.0 ps at FF, extracted | release-1.0 |
| Insertion delay | at most 595 ps, pin to any flop or SRAM | 555.3 ps at SS, 332.8 ps at FF, extracted | release-1.0 |
| Skew | 100 ps | 77.6 ps at SS, 39.1 ps at FF in the spine, extracted | release-1.0 |
| Hold buffers | under 10% of cell area | 7.20% in the lane, 9.01% in the top-level cells outside the lanes | release-1.0 |
| SLVT share | at most 35% of cells | 1.20% in the lane, 12.67% in the top-level cells outside the lanes | release-1.0 |
| Static IR drop | 2% per rail: 0.5% in a lane and 1.5% at the top | not met at the top: the sign-off check reads 2.254% (VDD) and 2.306% (VSS), a design miss; 0.31% in the lane with ideal M5 pins and 0.813% and 0.987% by `make ir-spread`, neither of which counts the lane pins' M5 under the bus bands | release-1.0 |
| Node return | write at most 5 cycles after the pins | edge 5 for the farthest lanes | `make check-return-latency`, release-1.0 |
| DRC, lane | no errors beyond those of a stock block | 0 judged markers in the 47 of 234 windows of the release run; 89 of 234 over three seeds | release-1.0, drc-1 |
| DRC, top | no errors beyond those of a stock block | 0 judged markers in the 548 of 2,738 windows of the release run; 1,090 of 2,738 over three seeds | release-1.0, drc-1 |
| Slew, top | 320 ps, the Liberty limit | no pin over the limit | release-1.0, slew-1 |
| LVS | pass | pass at both levels | release-1.0 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | release-1.0 |

## Documents

The interface is specified in [doc/interface.rst](doc/interface.rst), the plan with its
floorplan, clocking, derived sizes and port budgets in [doc/plan.rst](doc/plan.rst), the
design review in [doc/design_review.rst](doc/design_review.rst), and what chip integration
needs in [doc/integration.rst](doc/integration.rst). The run records are in
[runs/runs.rst](runs/runs.rst), and a picture of the routed lane is
[runs/lane.png](runs/lane.png).

## Hand-off

`make handoff` builds what it needs and collects these files in `build/handoff`, with a
`MANIFEST` of checksums:

- the GDS of the block, with the lane layout in all eight places, and the GDS of the lane,
  in each case the file that sign-off checked
- the LEF, the Liberty views at SS, FF and TT, the netlist, SPEF and DEF of both levels, and
  the SDC of each mode
- the H-tree script `flow/top/htree.tcl`
- the tap-arrival table at SS and FF on extracted wires
- the flat timing summary across both levels

The port budgets of the lane port groups, with their derivation and the flat slack at SS
and FF, are in [doc/integration.rst](doc/integration.rst). The tables and the manifest of
release 1.0 are committed in [runs/release-1.0/](runs/release-1.0/), as their scripts
wrote them.

## Building

The flow needs the ASAP7 kit and OpenROAD-flow-scripts' platform files as installed on
this machine, and the synthesis, place-and-route, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst) with their versions and the step each one runs.
The sign-off command `signoff` must also be installed. It is the sign-off of the project,
and only a SIGNOFF PASS from it counts as signed off.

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
| `make checks` | Scan shift through all chains, the four-state reset check, the reset-pin netlist check and the node-return latency |
| `make hold-top-routed` | Hold buffers per clock tap and the SLVT share of the routed top |
| `make check-floorplan-top` | Outline, lane places and orientation, channels, pins, chains and layers of the placed top |
| `make flat-timing` | Timing across both levels, each mode and corner |
| `make bump-sources`, `make ir-spread`, `make ir-share` | The top's bump feed points from its grid; the top's static drop with each lane's power spread over its stacks, from the sign-off power report; each level's drop against its share |
| `make eco-top` | A routing ECO of the finished top on sign-off's parasitics (slew, load and fanout) |
| `make views-top`, `make handoff` | The block's LEF and Liberty at each corner; the hand-off folder `build/handoff` (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, DEF and SDC by mode of both levels, the H-tree script, the tap-arrival table and the flat timing summary, with a `MANIFEST` of checksums), rebuilding what it needs |
| `make signoff` | Rebuilds both levels to GDS, runs `signoff` on the lane and then the top, and runs all scripts above. `SIGNOFF_OPTIONS` passes options to both runs, `SIGNOFF_LANE_OPTIONS` and `SIGNOFF_TOP_OPTIONS` to one (the release used `SIGNOFF_OPTIONS="-j 14" SIGNOFF_LANE_OPTIONS="-j 14 --release"`) |
| `make picture-lane picture-top` | The layout pictures in runs/ |

`make test` runs the tests of the model; the sign-off lock, design, bench, mutant and
coverage checks at both levels; the lane through global placement with its floorplan
check, an early sign-off run and equivalence with the RTL; the reset and node-return
checks; an early sign-off run of the top on its synthesized netlist; and the reset-pin
netlist check. It prints `N passed, N failed`.

A stage reruns when the content of its inputs changes, not when their dates change. Keep
`build/` as a link to a folder outside the checkout so that a clean checkout starts empty.

## Open items

- Top IR drop in sign-off: 2.254% (VDD) and 2.306% (VSS) against the top-level share of
  1.5% (release-1.0), listed in `signoff/pending` as a design miss. The top's power grid
  keeps every via stack off the return band (38.4 µm over the pin side of `u_lane0` to the
  west half of `u_lane3`) and the run band (23.04 µm over the east half of `u_lane5` to
  `u_lane7`). The first stack row lies 39 to 42 µm from those lanes' pin edge in the top
  row and 25 to 28 µm in the bottom row. The node buffers and the compare draw their
  current there, and it reaches a stack only along the lanes' 0.12 µm M5 pins at 3.86
  Ω/µm, an estimated 30 to 42 mV on M5 alone in the top row and 11 to 17 mV in the bottom
  row. The lane's own check feeds its M5 pins as ideal sources, and `make ir-spread` draws
  each lane's current at its stacks, so neither counts that drop. The block is therefore
  not signed off, and its drop is not known to be inside the 2%.
- The setup slack of the top is +26.2 ps at SS, down from +64.8 ps before the denser grid
  and the matched tree, and its hold buffers are 9.01% of cell area against the limit of 10%.
- The spine is 25,183 cells against the estimate of about 16,000. The per-lane request
  queues (2,432 flops) are kept because the node round trip needs them.
- Global routing of the top ends with 788 tracks of overflow after repair (791 before).
  Detailed routing clears it, with 0 router violations and 0 judged DRC markers.
- The remaining tap spread (10.9 ps at SS) comes mostly from the difference between the
  spine tap of each column, which is a buffer, and the lane pins at the ends of the wires.
- With a random start state in Verilator, `+test=crosscheck` stops 3 ns after power-on on
  the lane assertion `a_walk_holds_batch`, before any reset. The sign-off bench and
  gate-level runs do not use random starts.
- The DRC check examines a sample of windows in each run (47 of 234 in the lane, 548 of
  2,738 at the top at the release). runs/drc-1.rst lists the windows covered by the other
  seeds that were run.
- The routing ECO stage `make eco-top` found no violations on the final top but still added
  six buffers. It is not part of `make signoff`, and its output was not checked.
