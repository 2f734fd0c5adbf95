# Oleaster-TSU

Oleaster-TSU is the batched B+tree search unit of an analytics accelerator, one per HBM3
channel, built in ASAP7 at 1.0 GHz. It takes queries (a 32-bit key and a 16-bit tag) at
four per cycle on an AXI4-Stream, sorts each batch of up to 256 queries by key, assigns the
batch to one of eight search lanes, traverses a tree of 64-byte nodes in memory through one
512-bit AXI4 read port, and returns one tagged result per query at two per cycle. The top
level `tsu` contains the spine as flat logic and eight instances of one hardened lane,
`tsu_lane`, each with six SRAMs.

![The routed top level without its M8 and M9 straps, showing the eight lanes under their M7 power straps and the spine strip between the rows](runs/top.png)

**Status: release 1.3, not signed off.** Release 1.3 makes the status copy drop its first
handshake after a register reset, so that STATUS and ERRORS never show a word taken before
the reset. It is a functional ECO of seven cells on the routed top of release 1.2. The lane
is unchanged and signed off with the release criteria. The top is not: its sign-off IR check
stays open as a fault of the check, as in releases 1.1 and 1.2. Measured where the top lands
on the lanes, the lane stays within its IR share of 0.5%, the top within its 1.5%, and each
rail's sum within 2%.

Release run `release-1.3` ([runs/release-1.3.rst](runs/release-1.3.rst)) ran `make signoff`
from a clean checkout of commit a53cf3d with an empty build folder, with the lane run under
`--release`, then `make handoff`. The record row of the new configuration `tsu_status` came
from run record-1.3, a whole sign-off run of commit 1fcf414, and was committed ahead of it.

- `tsu_lane` gave SIGNOFF PASS with `--release` (29 checks passed). Its routed DEF equals
  release 1.1's byte for byte, and its GDS has the same geometry by an XOR.
- `tsu_status`, the ECO'd top, gave SIGNOFF OPEN: 31 checks passed, among them DRC,
  LVS, slew, timing, the frozen check, equivalence with the RTL of both patches, the record
  check and the nine faults over the new lines. Only the IR check, with its two 'tool:' rows,
  is open. `--release` was not run on the top, since a release run allows no open row.
- The ECO added 7 cells and moved, removed or resized none, and routed 14 nets with the wires
  of every other net held: `make check-eco-status` finds 0 rewired nets. Setup at SS is
  +33.7 ps (+33.742 ps against release 1.2's +33.821 ps, from a port reference that moved by
  0.1 ps, see runs/eco-status-1.rst), hold is +15.7 ps (SS) and +8.7 ps (FF), and hold
  buffers are 6.98% of the top's cells, as in release 1.2.
- Every project script passed: the floorplan checks of both levels, `9_errors` against
  release 1.2's checksum, the ECO's wiring check with its self-test, the tap arrivals, hold
  buffers and Vt mix, flat timing in both modes at SS and FF, the scan shift of all 40
  chains, the four-state reset, reset-pin and node-return checks, the lane's DEF and GDS
  against release 1.1, the ECO's equivalence proof, the routing ECO (which left the top
  unchanged), and the IR spread and share scripts. `make status-bench-long` passed.
- The top's IR is judged by `make ir-spread` and the IR share script, not by the sign-off
  check, which reads 2.093% (VDD) and 2.173% (VSS) against the top's 1.5% because it draws
  each lane's whole current at the middle of the lane's M5 pins. At the contracted landing
  points the top drops 1.285% and 1.167%, the lane 0.322% and 0.312%, and the sums are
  1.607% and 1.479%.

The netlist of the release matches the frozen RTL of `rtl/` with `eco/errors/rtl.patch` and
`eco/status/rtl.patch` applied. `make eco-source-status` writes that RTL to
`build/eco/status/src`, and `make handoff` puts it in the hand-off beside the netlist. The
routed tops of the earlier releases are rebuilt on the way with their released checksums:
`8_final` of release 1.1 (83a88491f1f57bb6) and `9_errors` of release 1.2
(c15c6ae727ecd286, `make errors-unchanged`). To build release 1.1 as it was released, run
`make signoff` in a checkout of commit a023de5, and for release 1.2 in a checkout of commit
d529d4f (its record row is at commit 933c99e).

All figures below come from run release-1.3 unless the last column names another run.

## Targets and results

Placed figures use ideal clocks and estimated wires. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1,000 ps at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +93.8 ps (SS), hold +3.6 ps (FF), extracted | release-1.1 |
| Core clock, top | as above | setup +33.7 ps (SS), hold +8.7 ps (FF), +15.7 ps (SS), extracted | release-1.3 |
| Flat timing across both levels | as above, both modes | func: setup +29.8 ps (SS), hold +17.4 ps (SS), +3.2 ps (FF); shift: hold +17.4 ps (SS), +3.2 ps (FF) | release-1.3 |
| Paths across the lane boundary | as above | setup +117.5 ps into lanes, +162.8 ps out of lanes (SS); hold +82.0 and +56.1 ps (FF); by port group in doc/integration.rst (release-1.1) | release-1.3 |
| Lane size | about 26,000 cells, COMPARE_WIDTH 2 to 4 | 24,158 cells at width 4 | release-1.1 |
| Spine size | about 16,000 cells | 25,183 cells at synthesis of the frozen RTL, 250 cells added by the release 1.2 ECO and 7 by the release 1.3 ECO | release-1.1, release-1.2, release-1.3 |
| Lane utilization | 53% | met on the plan's measure: 52.9% at the floorplan, synthesized cells before the scan swap (3,862.0 um2) and macros (7,628.9 um2) over the 21,729.6 um2 core. Later figures count area added after the outline was sized and are above 53%, within the flow's 52 to 59%: 56.4% placed (scan flops, repair buffers, taps and macros, `make check-floorplan-lane`), 58.5% routed (clock tree and hold buffers added, without filler, `make measure-lane`) | release-1.1 (floorplan log; both commands on its lane) |
| Outline | about 2:1; goals of 269,200 um2 (top) and 22,620 um2 (lane) | 733.104 x 367.200 um, aspect 1.996, 269,195.8 um2; lane 22,618.8 um2 | release-1.1 |
| Channels between lanes | at most 12 um | 11.664 um | release-1.1 |
| Read-port use, workload | at least 90% | 93% | bench `+test=workload`, release-1.3 |
| Lane insertion delay | 595 ps at the top, 250 ps of it in the lane | 238.1 ps SS, 144.3 ps FF | release-1.1 |
| Lane skew | 100 ps | 16.4 ps SS, 15.8 ps FF | release-1.1 |
| Tap arrivals within 20 ps | SS and FF | 10.0 ps at SS, 8.1 ps at FF, extracted | release-1.3 |
| Insertion delay | at most 595 ps, pin to any flop or SRAM | 532.1 ps at SS, 327.9 ps at FF, extracted | release-1.3 |
| Skew | 100 ps | 58.0 ps at SS, 33.1 ps at FF in the spine, extracted | release-1.3 |
| Hold buffers | under 10% of cell area | 7.20% in the lane (release-1.1), 6.98% in the top-level cells outside the lanes | release-1.3 |
| SLVT share | at most 35% of cells | 1.20% in the lane (release-1.1), 12.43% in the top-level cells outside the lanes | release-1.3 |
| Static IR drop | 2% per rail: 0.5% in a lane and 1.5% at the top | at the landing points: lane 0.322% (VDD) and 0.312% (VSS) in sign-off, top 1.285% and 1.167% by `make ir-spread`, each within its share, sums 1.607% and 1.479% within 2% (`make ir-share`); the sign-off check reads 2.093% and 2.173% at the top, open as a fault of the check | release-1.3 |
| Node return | write at most 5 cycles after the pins | edge 5 for the farthest lanes | `make check-return-latency-status`, release-1.3 |
| DRC, lane | no errors beyond those of a stock block | 0 judged markers in the 47 of 234 windows of each release run; 89 of 234 over three seeds | release-1.3, drc-1 |
| DRC, top | no errors beyond those of a stock block | 0 judged markers in the 548 of 2,738 windows of the release run, and in 548 more with each of seeds 2 and 3 | release-1.3 |
| Slew, top | 320 ps, the Liberty limit | no pin over the limit, worst 288.6 ps at SS | release-1.3 |
| LVS | pass | pass at both levels | release-1.3 |
| Coverage | 90% of lines and branches | 100% and 100% in the lane; 99.8% and 99.8% at the top with the ERRORS and status benches (the saturation branch is reached only by `make status-bench-saturate`) | release-1.3 |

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
- the RTL that the block's netlist matches (the frozen RTL with both ECO patches applied)

The block's files are those of the ECO'd top of release 1.3.

The port budgets of the lane port groups, with their derivation and the flat slack at SS
and FF, are in [doc/integration.rst](doc/integration.rst). The tables and the manifest of
each release are committed in [runs/release-1.1/](runs/release-1.1/),
[runs/release-1.2/](runs/release-1.2/) and [runs/release-1.3/](runs/release-1.3/), as their
scripts wrote them.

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
| `make eco-top-errors`, `make check-eco-top-errors` | The routing ECO on the release 1.2 top with its sign-off parasitics, and the check that it left it unchanged |
| `make eco-bench-long` | The ERRORS bench's saturation and scan-shift runs on the release 1.2 copy |
| `make eco-source-status`, `make synth-status` | The release 1.3 sources (the release 1.2 copy with `eco/status/*.patch` applied, in `build/eco/status/src`); their synthesis |
| `make eco-status`, `make eq-status` | The status-copy ECO on `9_errors`, written as `10_status` with its GDS `status.gds`; its proof against the RTL with both patches |
| `make check-eco-status`, `make errors-unchanged`, `make checks-status`, `make picture-status` | The ECO's wiring against `9_errors` (only new and touched nets rewired, grid unchanged) with its self-test on a moved wire; `9_errors.def` against release 1.2's checksum; scan shift, reset, reset-pin and node-return checks on the release 1.3 design; the picture of the ECO's cells ([runs/status_region.png](runs/status_region.png)) |
| `make eco-top-status`, `make check-eco-top-status` | The routing ECO on the release 1.3 top with its sign-off parasitics, and the check that it left it unchanged |
| `make status-bench-long` | The status bench's runs outside sign-off: the 30-cycle register reset (`make status-bench-reg-hold`, which replaces `make eco-bench-reg-hold`; that one still fails on the release 1.2 copy, as it must), scan shift of the status copy and of ERRORS, ERRORS saturation, and power-on from eight random starts |
| `make views-top`, `make handoff` | The block's LEF and Liberty at each corner; the hand-off folder `build/handoff` (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, DEF and SDC by mode of both levels, the H-tree script, the tap-arrival table and the flat timing summary, with a `MANIFEST` of checksums), rebuilding what it needs |
| `make signoff` | Rebuilds both levels to GDS, applies the ERRORS ECO and then the status-copy ECO, runs `signoff` on the lane and then on the ECO'd top (`signoff/tsu_status.toml`), runs all scripts above, and last the frozen top's bench, mutant and coverage checks (`make signoff-frozen-function`). `SIGNOFF_OPTIONS` passes options to both runs, `SIGNOFF_LANE_OPTIONS` and `SIGNOFF_TOP_OPTIONS` to one (release 1.3 used `THREADS=8 SIGNOFF_LANE_OPTIONS="-j 10 --release" SIGNOFF_TOP_OPTIONS="-j 10"`) |
| `make picture-lane picture-top picture-bands` | The layout pictures in runs/, the last a window over the return band with M6 and the stacks' pads ([runs/top_bands.png](runs/top_bands.png)) |

`make test` runs its checks in two groups side by side on 12 threads. The first group makes
the latest ECO copy with `make eco-source-status` and runs its sign-off lock, design, bench,
mutant and coverage checks from `signoff/tsu_status.toml`, with its fault checks in a run of
their own beside them. The second builds the lane
through global placement, checks its floorplan, proves it equal to the RTL and runs its
early sign-off. It then synthesizes the top on the placed lane's views for the node-return
and reset-pin checks and the top's early run, runs the model tests and the four-state reset
check, and ends with the lane's lock, design, bench, mutant and coverage checks. A check
whose stage failed is reported as failed without being run. It prints the time of each check
and `N passed, N failed`. The function checks of the frozen top (`signoff/tsu.toml`) have
moved out of CI, since its RTL is no longer the latest copy, and `make signoff` runs them as
`make signoff-frozen-function`. The release 1.2 copy is no longer checked in CI. Its whole
sign-off run is in runs/release-1.2.rst. A clean clone of commit 67519ab ran `.ci/run` in
1,036 s (17.3 minutes) with nothing else running, 15 checks passed, within the aim of 20
minutes. The status copy's faults (960 s) and mutants (618 s) are the longest checks.

A stage reruns when the content of its inputs changes, not when their dates change. Keep
`build/` as a link to a folder outside the checkout so that a clean checkout starts empty.

## Open items

- Top IR drop in sign-off: 2.093% (VDD) and 2.173% (VSS) against the top-level share of
  1.5% (release-1.3, unchanged since release 1.1). The check draws the 45.45 mW of each lane
  at one node tied to the middle of the lane's 40 M5 pins of each rail, so the two stack rows
  beside the middle carry about 50 of the lane's 66 mA, where the lane's own run puts at most
  0.54 mA through a landing. The rows are listed in `signoff/pending` with reasons that start
  with 'tool:', each with its figures. `make ir-spread`, which draws each lane's current at
  the contracted landing points as the lane's own sign-off run puts it there, and the IR share
  script judge the top instead. The block is therefore not signed off.
- `make check-eco-errors` fails on the release 1.2 stage, which rewired 63 neighbouring nets
  while routing its own. The stage stays as released, since rebuilding it would change the
  start of release 1.3, and the row in `signoff/pending` says what sign-off judged on those
  nets. The release 1.3 stage holds every other net's wires and rewires none.
- Setup at SS is +33.742 ps against release 1.2's +33.821 ps. The path and its wires are
  unchanged. Its input delay counts from the register nearest the mean clock arrival, which
  became one 0.1 ps later when the clock input net gained 0.2 aF where the flag's net crosses
  the clock trunk (runs/eco-status-1.rst).
- The status bench's clock edges never coincide (`clk` at x.5 ns, `clk_reg` at x.3 ns),
  so the one-edge allowance for coincident edges is not exercised. After both resets ERRORS
  is 0 before and after the load, so only STATUS marks that load edge. The fault on the
  commit copy is caught by the stall it causes, not by the commit check. An RTL bench cannot
  shift the chains, so a scan shift that scrambles the flag is covered only by the scan shift
  simulation of the netlist.
- `make ir-spread` reads 1.285% on VDD against the top's share of 1.5%, with its worst
  landings at the far edge of the lanes, where the outer bump rows are 33.6 um away. The
  figures rest on the SRAMs' IR powers of the specification and are estimates.
- The spine is 25,183 cells against the estimate of about 16,000, with 257 more from the two
  ECOs. The per-lane request queues (2,432 flops) are kept because the node round trip needs
  them.
- Global routing of the top ends with 803 tracks of overflow after repair (832 before).
  Detailed routing clears it, with 0 router violations and 0 judged DRC markers. The M6 of
  the bus bands is mostly left free by the router, which keeps the buses in the strip.
- The DRC check examines a sample of windows in each run (47 of 234 in the lane, 548 of
  2,738 at the top). On the release 1.3 GDS the default seed and seeds 2 and 3 each found 0
  judged markers in 548 windows. Seeds 2 and 3 ran on the working tree's build of the same
  layout, whose DEF has the release run's checksum.
- The repair path of `make eco-top` was exercised once, on a copy with loads added on
  purpose (runs/eco-repair-1.rst). Only its buffering ran; its resizing has not, because the
  loaded drivers were scan flops.
