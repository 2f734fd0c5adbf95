# Oleaster-TSU

Oleaster-TSU is the batched B+tree search unit of an analytics accelerator, one per HBM3
channel, built in ASAP7 at 1.0 GHz. It takes queries (a 32-bit key and a 16-bit tag) at
four per cycle on an AXI4-Stream, sorts each batch of up to 256 queries by key, assigns the
batch to one of eight search lanes, traverses a tree of 64-byte nodes in memory through one
512-bit AXI4 read port, and returns one tagged result per query at two per cycle. The top
level `tsu` contains the spine as flat logic and eight instances of one hardened lane,
`tsu_lane`, each with six SRAMs.

![The routed top level without its M8 and M9 straps, showing the eight lanes under their M7 power straps and the spine strip between the rows](runs/top.png)

**Status: release 1.2, not signed off.** Release 1.2 adds the ERRORS register (a count of
the error results sent, at 0x0014) as a functional ECO on the routed top of release 1.1. The
lane is unchanged and signed off with the release criteria. The top is not: its sign-off
IR check stays open as a fault of the check, as in release 1.1, and the release run also
failed the record check, because the new configuration had no recorded figures yet.
Measured where the top lands on the lanes, the lane stays within its IR share of 0.5%, the
top within its 1.5%, and each rail's sum within 2%.

Release run `release-1.2` ([runs/release-1.2.rst](runs/release-1.2.rst)) ran `make signoff`
from a clean checkout of commit d529d4f, then `signoff run --release` on the lane and `make
handoff`.

- `tsu_lane` gave SIGNOFF PASS, also with `--release` (29 checks passed). Its routed DEF
  equals release 1.1's byte for byte, and its GDS has the same geometry by an XOR.
- `tsu_errors`, the ECO'd top, gave SIGNOFF FAIL with 30 checks passed, among them DRC, LVS,
  slew, timing, equivalence with the changed RTL and the frozen check. It failed on the
  record check alone, and the IR check was open. The record row was added afterwards from the
  same build, so no whole run has yet shown the top OPEN on the IR check alone.
- The ECO added 250 cells and moved, removed or resized none. Setup at SS stays +33.8 ps,
  hold is +15.7 ps (SS) and +8.7 ps (FF), and hold buffers are 6.98% of the top's cells.
- All project scripts passed but one: the router moved the wiring of 63 nets next to the new
  pins that the ECO did not reconnect (`make check-eco-errors`).
- The top's IR is judged by `make ir-spread` and the IR share script, not by the sign-off
  check, which reads 2.093% (VDD) and 2.173% (VSS) against the top's 1.5% because it draws
  each lane's whole current at the middle of the lane's M5 pins. At the contracted landing
  points the top drops 1.285% and 1.167%, the lane 0.322% and 0.312%, and the sums are
  1.607% and 1.479%. Landing pads as the lane's pins would not mend the check, which would
  then read an average of the 960 landings' drops of a rail. The pins stay the M5 straps.

The netlist of the release matches the frozen RTL of `rtl/` (commit 118d3f8, with the
arming of its assertions in commit 8ac6634) with `eco/errors/rtl.patch` applied. `make
eco-source` writes that RTL to `build/eco/errors/src`, and `make handoff` puts it in the
hand-off beside the netlist. Release 1.1 is built by `make signoff` from a checkout of commit
a023de5 (its record is at commit 7054dd4). Its routed top is also rebuilt here as the ECO's
start, `build/tsu/layout/8_final`, with the same DEF checksum as release 1.1's hand-off.

All figures below come from run release-1.2 unless the last column names another run.

## Targets and results

Placed figures use ideal clocks and estimated wires. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1,000 ps at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +93.8 ps (SS), hold +3.6 ps (FF), extracted | release-1.1 |
| Core clock, top | as above | setup +33.8 ps (SS), hold +8.7 ps (FF), +15.7 ps (SS), extracted | release-1.2 |
| Flat timing across both levels | as above, both modes | func: setup +29.8 ps (SS), hold +17.4 ps (SS), +3.2 ps (FF); shift: hold +17.4 ps (SS), +3.2 ps (FF) | release-1.2 |
| Paths across the lane boundary | as above | setup +117.5 ps into lanes, +162.8 ps out of lanes (SS); hold +82.0 and +56.1 ps (FF); by port group in doc/integration.rst (release-1.1) | release-1.2 |
| Lane size | about 26,000 cells, COMPARE_WIDTH 2 to 4 | 24,158 cells at width 4 | release-1.1 |
| Spine size | about 16,000 cells | 25,183 cells at synthesis of the frozen RTL, and 250 cells added by the ECO | release-1.1, release-1.2 |
| Lane utilization | 53% | met on the plan's measure: 52.9% at the floorplan, synthesized cells before the scan swap (3,862.0 um2) and macros (7,628.9 um2) over the 21,729.6 um2 core. Later figures count area added after the outline was sized and are above 53%, within the flow's 52 to 59%: 56.4% placed (scan flops, repair buffers, taps and macros, `make check-floorplan-lane`), 58.5% routed (clock tree and hold buffers added, without filler, `make measure-lane`) | release-1.1 (floorplan log; both commands on its lane) |
| Outline | about 2:1; goals of 269,200 um2 (top) and 22,620 um2 (lane) | 733.104 x 367.200 um, aspect 1.996, 269,195.8 um2; lane 22,618.8 um2 | release-1.1 |
| Channels between lanes | at most 12 um | 11.664 um | release-1.1 |
| Read-port use, workload | at least 90% | 93% | bench `+test=workload`, release-1.2 |
| Lane insertion delay | 595 ps at the top, 250 ps of it in the lane | 238.1 ps SS, 144.3 ps FF | release-1.1 |
| Lane skew | 100 ps | 16.4 ps SS, 15.8 ps FF | release-1.1 |
| Tap arrivals within 20 ps | SS and FF | 10.0 ps at SS, 8.1 ps at FF, extracted | release-1.2 |
| Insertion delay | at most 595 ps, pin to any flop or SRAM | 532.1 ps at SS, 327.9 ps at FF, extracted | release-1.2 |
| Skew | 100 ps | 58.0 ps at SS, 33.1 ps at FF in the spine, extracted | release-1.2 |
| Hold buffers | under 10% of cell area | 7.20% in the lane (release-1.1), 6.98% in the top-level cells outside the lanes | release-1.2 |
| SLVT share | at most 35% of cells | 1.20% in the lane (release-1.1), 12.43% in the top-level cells outside the lanes | release-1.2 |
| Static IR drop | 2% per rail: 0.5% in a lane and 1.5% at the top | at the landing points: lane 0.322% (VDD) and 0.312% (VSS) in sign-off, top 1.285% and 1.167% by `make ir-spread`, each within its share, sums 1.607% and 1.479% within 2% (`make ir-share`); the sign-off check reads 2.093% and 2.173% at the top, open as a fault of the check | release-1.2 |
| Node return | write at most 5 cycles after the pins | edge 5 for the farthest lanes | `make check-return-latency-errors`, release-1.2 |
| DRC, lane | no errors beyond those of a stock block | 0 judged markers in the 47 of 234 windows of each release run; 89 of 234 over three seeds | release-1.2, drc-1 |
| DRC, top | no errors beyond those of a stock block | 0 judged markers in the 548 of 2,738 windows of the release run and in 548 more with seed 2; seed 3 did not finish (release 1.1: 0 with seeds 2 and 3) | release-1.2 |
| Slew, top | 320 ps, the Liberty limit | no pin over the limit, worst 288.6 ps at SS | release-1.2 |
| LVS | pass | pass at both levels | release-1.2 |
| Coverage | 90% of lines and branches | 100% and 100% in the lane; 99.8% and 99.8% at the top with the ERRORS bench (the saturation branch is reached only by `make eco-bench-saturate`) | release-1.2 |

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
- the RTL that the block's netlist matches (the frozen RTL with the ECO patch applied)

The block's files are those of the ECO'd top of release 1.2.

The port budgets of the lane port groups, with their derivation and the flat slack at SS
and FF, are in [doc/integration.rst](doc/integration.rst). The tables and the manifest of
releases 1.1 and 1.2 are committed in [runs/release-1.1/](runs/release-1.1/) and
[runs/release-1.2/](runs/release-1.2/), as their scripts wrote them.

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
| `make bump-sources`, `make ir-spread`, `make ir-share` | The top's bump feed points from its grid; the top's static drop with each lane's current drawn at the contracted landing points as the lane's own sign-off run puts it there (`flow/scripts/landing_points.py` writes the contract), from the sign-off power reports; each level's drop against its share |
| `make eco-top`, `make check-eco-top` | A routing ECO of the finished top on sign-off's parasitics, which repairs only the nets that its slew, load and fanout report names and keeps a top without violations as it is; the check that it left the DEF unchanged. `make signoff` runs both after the top's sign-off run |
| `make eco-source`, `make synth-eco` | The release 1.2 sources (the frozen `rtl/` and `tb/` with `eco/errors/*.patch` applied, in `build/eco/errors/src`); their synthesis |
| `make eco-errors`, `make eq-errors` | The ERRORS ECO on the routed release 1.1 top, written as `9_errors` with its GDS `errors.gds`; its proof against the changed RTL |
| `make check-eco-errors`, `make lane-unchanged`, `make checks-errors`, `make picture-errors` | The ECO's wiring against the start (only new and touched nets rewired, grid unchanged); the lane's DEF and GDS against release 1.1 (`LANE_REFERENCE_GDS` names a release 1.1 lane GDS); scan shift, reset, reset-pin and node-return checks on the ECO'd design; the picture of the ECO's cells ([runs/errors_region.png](runs/errors_region.png)) |
| `make eco-top-errors`, `make check-eco-top-errors` | The routing ECO on the ECO'd top with its sign-off parasitics, and the check that it left it unchanged |
| `make eco-bench-long`, `make eco-bench-reg-hold` | The ERRORS bench's saturation and scan-shift runs, which stay out of the sign-off runs; the long register reset run, which fails (see the open items) |
| `make views-top`, `make handoff` | The block's LEF and Liberty at each corner; the hand-off folder `build/handoff` (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, DEF and SDC by mode of both levels, the H-tree script, the tap-arrival table and the flat timing summary, with a `MANIFEST` of checksums), rebuilding what it needs |
| `make signoff` | Rebuilds both levels to GDS, applies the ERRORS ECO, runs `signoff` on the lane and then on the ECO'd top (`signoff/tsu_errors.toml`), and runs all scripts above. `SIGNOFF_OPTIONS` passes options to both runs, `SIGNOFF_LANE_OPTIONS` and `SIGNOFF_TOP_OPTIONS` to one (release 1.2 used `THREADS=8 SIGNOFF_OPTIONS="-j 10"`) |
| `make picture-lane picture-top picture-bands` | The layout pictures in runs/, the last a window over the return band with M6 and the stacks' pads ([runs/top_bands.png](runs/top_bands.png)) |

`make test` runs the tests of the model; the sign-off lock, design, bench, mutant and
coverage checks at both levels, and those of the ECO's copy with its faults; the lane through global placement with its floorplan
check, an early sign-off run and equivalence with the RTL; the reset and node-return
checks; an early sign-off run of the top on its synthesized netlist; and the reset-pin
netlist check. It prints `N passed, N failed`.

A stage reruns when the content of its inputs changes, not when their dates change. Keep
`build/` as a link to a folder outside the checkout so that a clean checkout starts empty.

## Open items

- Top IR drop in sign-off: 2.093% (VDD) and 2.173% (VSS) against the top-level share of
  1.5% (release-1.2, unchanged from release 1.1). The check draws the 45.45 mW of each lane
  at one node tied to the middle of the lane's 40 M5 pins of each rail, so the two stack rows
  beside the middle carry about 50 of the lane's 66 mA, where the lane's own run puts at most
  0.54 mA through a landing. The rows are listed in `signoff/pending` with reasons that start
  with 'tool:'. `make ir-spread`, which draws each lane's current at the contracted landing
  points as the lane's own sign-off run puts it there, and the IR share script judge the top
  instead. The block is therefore not signed off.
- The release run's top failed the record check, since `runs/signoff.csv` had no row for
  `tsu_errors`. The row was recorded afterwards from the same build. A whole sign-off run of
  the top at one commit with the row in place has not been made.
- `make check-eco-errors` fails: while routing the 308 new and touched nets, the router
  moved the wiring of 63 neighbouring nets whose connections the ECO did not change.
  Holding the other nets' wiring during the ECO's routing was not done.
- After a register reset held for more than a few `clk_reg` cycles in mid-traffic, the first
  STATUS and ERRORS copy carries the values from when the reset began, older than the
  specification's ten cycles, because the copy's held word is not refreshed while the
  receiving side is in reset (`make eco-bench-reg-hold` fails). STATUS has had this since
  release 1.0. The RTL of the copy is not changed in release 1.2.
- `make ir-spread` reads 1.285% on VDD against the top's share of 1.5%, with its worst
  landings at the far edge of the lanes, where the outer bump rows are 33.6 um away. The
  figures rest on the SRAMs' IR powers of the specification and are estimates.
- The spine is 25,183 cells against the estimate of about 16,000. The per-lane request
  queues (2,432 flops) are kept because the node round trip needs them.
- Global routing of the top ends with 803 tracks of overflow after repair (832 before).
  Detailed routing clears it, with 0 router violations and 0 judged DRC markers. The M6 of
  the bus bands is mostly left free by the router, which keeps the buses in the strip.
- The DRC check examines a sample of windows in each run (47 of 234 in the lane, 548 of
  2,738 at the top). On the ECO'd GDS the default seed and seed 2 finished without a judged
  marker, and seed 3 did not finish. Release 1.1's seeds 2 and 3 were clean on the layout
  that the ECO started from.
- The repair path of `make eco-top` was exercised once, on a copy with loads added on
  purpose (runs/eco-repair-1.rst). Only its buffering ran; its resizing has not, because the
  loaded drivers were scan flops.
- CI took 26 minutes in a clean clone while a release run shared the machine, over its aim
  of 20 minutes; the ECO's bench, mutants, coverage and faults take about 12 of them.
