# Oleaster-TSU

Oleaster-TSU is the batched B+tree search unit of an analytics accelerator, one per HBM3
channel, built in ASAP7 at 1.0 GHz. It takes queries (a 32-bit key and a 16-bit tag) at
four per cycle on an AXI4-Stream, sorts each batch of up to 256 queries by key, assigns the
batch to one of eight search lanes, traverses a tree of 64-byte nodes in memory through one
512-bit AXI4 read port, and returns one tagged result per query at two per cycle. The top
level `tsu` contains the spine as flat logic and eight instances of one hardened lane,
`tsu_lane`, each with six SRAMs.

![The routed top level without its M8 and M9 straps, showing the eight lanes under their M7 power straps and the spine strip between the rows](runs/top.png)

**Status: release 1.4 in progress, not released.** Release 1.4 adds spare cells to both
levels (560 in the lane database, 582 in the spine) and makes a read-only VERSION register at
0x0018, which reads 0x0104, from the top's spares by a change of wires and vias alone. Its
three stages are built, checked and signed off in whole runs of their own configurations
(run record-1.4, [runs/record-1.4.rst](runs/record-1.4.rst), on the build of commit 278289e
with the version bench as committed in 55bd2b5), and their record rows are committed. The
release run from a clean checkout has not been made, so the hand-off of this commit is not a
release; release 1.3 ([runs/release-1.3.rst](runs/release-1.3.rst)) stays the last release.

- `tsu_lane_spares`, the lane with its spares, gave SIGNOFF PASS (29 checks passed), with
  [frozen] on release 1.1's lane and the spares excepted by name. Its LEF equals release
  1.1's byte for byte, its 1,952 timing arcs stay (largest change 3.2 ps, `make
  check-spares-views`), and its GDS differs from release 1.1's only at the spares and their
  tie wires (`make check-spares-lane` against the lane GDS that release 1.1's commit builds).
- `tsu_spares` (`11_spares` on `10_status`) passed 29 checks and `tsu_version` (`12_version`
  on `11_spares`) 30, the six faults over the new lines among them. Both fail only the IR
  check, which reads 2.0931% and 2.1727% as for every earlier top; their 'tool:' rows in
  `signoff/pending` were added after the runs with those runs' figures, so both are OPEN on IR
  alone with the rows in place.
- `12_version` adds, removes, moves and resizes no cell, filler included: [frozen]
  `base_layers` passes, `make check-version-base` (a GDS XOR of the layers below M1 against
  `11_spares`) is clean, `make check-eco-version` finds 0 rewired nets, and `make
  eq-version` proves it equal to the RTL with all three patches.
- Top setup at SS is +33.1 ps (+33.7 ps in release 1.3) and hold +14.9 ps (SS) and +8.7 ps
  (FF). The worst setup path and its capture clock are unchanged; its input delay counts
  from the register nearest the mean clock arrival, which moved by 0.7 ps (runs/record-1.4.rst).
  Flat timing, taps, hold buffers (6.98% without spares, 6.97% with), SLVT share (12.42% and
  12.30%), scan shift of all 40 chains and the reset checks pass on the working tree's build.

**Batch window, SIGNOFF OPEN on the IR 'tool:' rows alone, so not signed off.** The read arbiter orders lanes by
a 6-bit difference of batch numbers, which holds only while every unfinished batch lies
within 32 numbers of the others. `13_order` places the fix on `12_version`: the dealer offers
a batch only while it stays within 31 numbers of every lane's oldest unfinished batch
(doc/plan.rst, Batch window). The stage adds 631 cells and moves none, routes 907 nets with
every other net held and rewires none, and is proved equal to the RTL with all four patches
(`make eq-order`, run order-1, [runs/order-1.rst](runs/order-1.rst)). The whole sign-off run
of `signoff/tsu_order.toml` (run order-2, [runs/order-2.rst](runs/order-2.rst), at commit
1e21792) passed 30 checks and is OPEN on the IR check alone, as every earlier top: setup
+33.3 ps at SS, hold +8.4 ps at FF, DRC on the default seed and LVS pass, the bench's
`order_stall`, `order_grant`, `order_far`, `order_edge` and `deal` pass, and all five faults
of the new lines fail the bench. The spared lane's sign-off was run again on this build
(SIGNOFF PASS, 30 checks). `make signoff`, `make handoff` and CI build and judge `13_order`.
Run order-3 ([runs/order-3.rst](runs/order-3.rst), commit e8c0e8d) rebuilt every stage from an
empty build folder on a new machine. The stages up to `12_version` kept their recorded
checksums, and `13_order` (a4257dc1bf95c9e4, not recorded before) gave the stage log of run
order-1. On that build the spared lane gave SIGNOFF PASS again, the IR check read 2.0931% and
2.1727% again, `make eco-top-order` with the parasitics of a part run of the top's sign-off
left `13_order` unchanged, and DRC passed on seeds 2 and 3.

The netlist of `12_version` matches the frozen RTL of `rtl/` with `eco/errors/rtl.patch`,
`eco/status/rtl.patch` and `eco/version/rtl.patch` applied, which `make eco-source-version`
writes to `build/eco/version/src`. The earlier stages are rebuilt on the way with their
released checksums: the lane's `8_final` (cb0cc91242afc7b1), `9_errors` (c15c6ae727ecd286)
and `10_status` (d6116fd17fe7e0ee). To build release 1.1 as it was released, run `make
signoff` in a checkout of commit a023de5, release 1.2 in one of d529d4f (its record row is
at commit 933c99e), and release 1.3 in one of a53cf3d.

Figures below come from runs record-1.4, order-1 and order-2 where the last column says so, and from the release
runs that it names otherwise.

## Targets and results

Placed figures use ideal clocks and estimated wires. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1,000 ps at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +93.8 ps (SS), hold +3.7 ps (FF), extracted, with spares | record-1.4 |
| Core clock, top | as above | setup +33.1 ps (SS), hold +8.7 ps (FF), +14.9 ps (SS), extracted (12_version); setup +33.3 ps (SS), hold +8.4 ps (FF), +16.3 ps (SS) on 13_order | record-1.4, order-1, order-2 |
| Flat timing across both levels | as above, both modes | func: setup +29.8 ps (SS), hold +17.4 ps (SS), +3.3 ps (FF); shift: hold +17.4 ps (SS), +3.3 ps (FF); on 13_order func setup +29.0 ps (SS), hold +17.9 ps (SS), +3.3 ps (FF) | record-1.4 (working-tree build), order-1 |
| Paths across the lane boundary | as above | setup +117.5 ps into lanes, +162.8 ps out of lanes (SS); hold +82.0 and +56.1 ps (FF); by port group in doc/integration.rst (release-1.1) | release-1.3 |
| Lane size | about 26,000 cells, COMPARE_WIDTH 2 to 4 | 24,158 cells at width 4 | release-1.1 |
| Spine size | about 16,000 cells | 25,183 cells at synthesis of the frozen RTL, 250 cells added by the release 1.2 ECO and 7 by the release 1.3 ECO; 582 spare cells in release 1.4, and none added by VERSION | release-1.1, release-1.2, release-1.3, record-1.4 |
| Lane utilization | 53% | met on the plan's measure: 52.9% at the floorplan, synthesized cells before the scan swap (3,862.0 um2) and macros (7,628.9 um2) over the 21,729.6 um2 core. Later figures count area added after the outline was sized and are above 53%, within the flow's 52 to 59%: 56.4% placed (scan flops, repair buffers, taps and macros, `make check-floorplan-lane`), 58.5% routed (clock tree and hold buffers added, without filler, `make measure-lane`) | release-1.1 (floorplan log; both commands on its lane) |
| Outline | about 2:1; goals of 269,200 um2 (top) and 22,620 um2 (lane) | 733.104 x 367.200 um, aspect 1.996, 269,195.8 um2; lane 22,618.8 um2 | release-1.1 |
| Channels between lanes | at most 12 um | 11.664 um | release-1.1 |
| Read-port use, workload | at least 90% | 93% | bench `+test=workload` of the order copy, order-2 |
| Lane insertion delay | 595 ps at the top, 250 ps of it in the lane | 238.1 ps SS, 144.3 ps FF | release-1.1 |
| Lane skew | 100 ps | 16.4 ps SS, 15.8 ps FF | release-1.1 |
| Tap arrivals within 20 ps | SS and FF | 10.0 ps at SS, 8.1 ps at FF, extracted | release-1.3 |
| Insertion delay | at most 595 ps, pin to any flop or SRAM | 532.1 ps at SS, 327.9 ps at FF, extracted | release-1.3 |
| Skew | 100 ps | 58.0 ps at SS, 33.1 ps at FF in the spine, extracted | release-1.3 |
| Hold buffers | under 10% of cell area | lane 7.20% without spares, 7.17% with; top-level cells 6.98% without spares, 6.97% with | record-1.4 |
| SLVT share | at most 35% of cells | lane 1.20% without spares, 1.18% with; top-level cells 12.42% without spares, 12.30% with | record-1.4 |
| Static IR drop | 2% per rail: 0.5% in a lane and 1.5% at the top | at the landing points: lane 0.278% (VDD) and 0.312% (VSS) in sign-off, top 1.285% and 1.167% by `make ir-spread`, sums 1.563% and 1.479% within 2% (`make ir-share`), the same on 13_order; the sign-off check reads 2.0931% and 2.1727% at the top, open as a fault of the check | record-1.4, order-2 |
| Node return | write at most 5 cycles after the pins | edge 5 for the farthest lanes | `make check-return-latency-status`, release-1.3 |
| DRC, lane | no errors beyond those of a stock block | 0 judged markers in the 47 of 234 windows of each release run; 89 of 234 over three seeds | release-1.3, drc-1 |
| DRC, top | no errors beyond those of a stock block | 0 judged markers in the 548 of 2,738 windows of the default seed on 12_version and on 11_spares; seeds 2 and 3 not yet run on release 1.4 | record-1.4, release-1.3 |
| Slew, top | 320 ps, the Liberty limit | no pin over the limit, worst 288.6 ps at SS | release-1.3 |
| LVS | pass | pass at both levels | release-1.3 |
| Coverage | 90% of lines and branches | 100% and 100% in the lane; 99.8% and 99.8% at the top with the version bench (lines 437 and 438 of `tsu_result_merge.sv` not reached) | record-1.4 |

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
- the RTL that the block's netlist matches (the frozen RTL with the four ECO patches applied)
- the spare cells of each level (name, type and place)

The block's files are those of `13_order` and the spared lane of release 1.4.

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
| `make spares-lane`, `make views-spares-lane`, `make check-spares-lane`, `make check-spares-views` | The lane's spares on the routed lane of release 1.1 (`9_spares`, `spares.gds`), its views, the GDS XOR against release 1.1 that allows only the spares and their tie wires (`LANE_REFERENCE_GDS` names release 1.1's lane GDS), and the LEF and arc-by-arc timing comparison, each with a self-test |
| `make spares-top`, `make check-spares-top`, `make eq-spares` | The top's spares on `10_status` (`11_spares`), its wiring check against `10_status`, and its proof against the release 1.3 RTL |
| `make eco-source-version`, `make eco-version`, `make eq-version`, `make check-eco-version`, `make check-version-base` | The release 1.4 sources in `build/eco/version/src`; VERSION in metal on the spares (`12_version`, `version.gds`); its proof against the RTL with all three patches; its wiring check; the GDS XOR of the layers below M1 against `11_spares` (with `make check-version-base-self-test`) |
| `make spares-scripts`, `make check-spares-self-test`, `make checks-version` | The scan and clock scripts on the spared builds, with figures without and with spares; those scripts on copies with a spare in use and left off a chain or clock; scan, reset, reset-pin and node-return checks of release 1.4 |
| `make spare-flop-case`, `make spare-flop-timing` | A copy of `11_spares` with one spare flop put into use in metal (tests/cases/spare_flop), and its timing by the sign-off command in both modes |
| `make eco-source-order`, `make eco-order`, `make eq-order`, `make check-eco-order`, `make checks-order` | The batch-window sources in `build/eco/order/src` (the version copy with `eco/order/rtl.patch`); the window placed on `12_version` (`13_order`, `order.gds`); its proof against the RTL with all four patches; its wiring check against `12_version` with a self-test; scan, reset, reset-pin and node-return checks |
| `make lane-pins-order`, `make lane-pins-order-self-test` | The order copy's workload with a watch of the lane partition's result pins bound into the top, and its self-test with lane 3's `res_pending` tied to 0 (outside CI, about 13 minutes to build) |
| `make walk-proof`, `make walk-proof-self-test` | Proofs that the WALK terms of `read_issue` and `level_end` in `tsu_lane_walk` change no register, assuming the compare is idle outside WALK, and a self-test with an early batch end (in CI, under a minute) |
| `make version-bench-long`, `make picture-spares` | The version bench's scan-shift and coincident-edge runs; the pictures of both levels with the spares in red ([runs/lane_spares.png](runs/lane_spares.png), [runs/top_spares.png](runs/top_spares.png)) |
| `make views-top`, `make handoff` | The block's LEF and Liberty at each corner; the hand-off folder `build/handoff` (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, DEF and SDC by mode of both levels, the H-tree script, the tap-arrival table and the flat timing summary, with a `MANIFEST` of checksums), rebuilding what it needs |
| `make signoff` | Rebuilds both levels to GDS, applies the ERRORS ECO, the status-copy ECO, the spares of both levels, the VERSION stage and the batch window, runs `signoff` on the spared lane (`signoff/tsu_lane_spares.toml`) and then on `13_order` (`signoff/tsu_order.toml`), runs all scripts above, and last the frozen top's bench, mutant and coverage checks (`make signoff-frozen-function`). `SIGNOFF_OPTIONS` passes options to both runs, `SIGNOFF_LANE_OPTIONS` and `SIGNOFF_TOP_OPTIONS` to one (release 1.3 used `THREADS=8 SIGNOFF_LANE_OPTIONS="-j 10 --release" SIGNOFF_TOP_OPTIONS="-j 10"`) |
| `make picture-lane picture-top picture-bands` | The layout pictures in runs/, the last a window over the return band with M6 and the stacks' pads ([runs/top_bands.png](runs/top_bands.png)) |

`make test` runs its checks in two groups side by side on 13 threads. The first group makes
the latest ECO copy with `make eco-source-order` and runs its sign-off lock, design, bench,
mutant and coverage checks from `signoff/tsu_order.toml`, with its fault checks in a run of
their own beside them. The second builds the lane
through global placement, checks its floorplan, proves it equal to the RTL and runs its
early sign-off. It then synthesizes the top on the placed lane's views for the node-return
and reset-pin checks and the top's early run, runs the model tests and the four-state reset
check and the walk proof, and ends with the lane's lock, design, bench, mutant and coverage checks. A check
whose stage failed is reported as failed without being run. It prints the time of each check
and `N passed, N failed`. The function checks of the frozen top (`signoff/tsu.toml`) run in
`make signoff` as `make signoff-frozen-function`. A clean clone of commit c8f2306 ran `.ci/run`
with an empty HOME in 1,753 s (29.2 minutes) on this 15-core machine with nothing else running,
and 16 checks passed. That misses the aim of 20 minutes: the order copy's bench, mutant and
coverage run took 1,746 s on 6 threads and its faults 1,534 s on 5, each starting with a bench
build of about 11 minutes. The landing CI run of commit 42a6bc0 reported 5,231 s.

A stage reruns when the content of its inputs changes, not when their dates change. Keep
`build/` as a link to a folder outside the checkout so that a clean checkout starts empty.

## Open items

- The bench judges the window's pause by results still owed on the result stream, since
  "results that have not left its lane" cannot be seen at the ports, and no test pauses inside
  a batch of several beats.
- The bench takes about 16 minutes to compile, most of it in the one function into which the
  simulator inlines every test of the main initial block, and most of CI's time is such
  builds.

- The release 1.4 run from a clean checkout (`make signoff`, `--release` on the lane,
  `make handoff`) and DRC seeds 2 and 3 on its GDS have not been run, and `make
  version-bench-long` has no run record. The figures of release 1.4 in this file come from run record-1.4 in the working tree.
- CI takes 29.2 minutes in a clean clone here and took 87 minutes in the landing run of
  42a6bc0, over its aim of 20 (see Building above).
- Three mutants of the frozen lane RTL survive the sign-off mutant check, which passes its
  limits: `u_lane3.res_pending` stuck at 0 and two `state == WALK` terms of
  `tsu_lane_walk.sv` stuck at 1 (runs/record-1.4.rst, runs/order-2.rst). The first changes only
  when lane 3's results leave the top, which the specification leaves free, and breaks the
  lane partition's `res_pending` rule, which `make lane-pins-order` checks at the lane pins
  and the sign-off bench, held to the top's ports, cannot. `make walk-proof` proves that the
  other two change no register, under the assumption, not proved, that the compare is idle
  outside WALK ([runs/mutants-2.rst](runs/mutants-2.rst)).
- The sign-off command leaves the `says` text of a fault judged by `fails = "bench"` unread (a
  nonsense text passed), so `version_commit_drop` counts as caught by the workload's stall.
  Its `core_reset` run fails first with the direct commit check's message. Judging it by
  that run alone (`command = "make version-bench-run TEST=core_reset"`) fails on a nonsense
  text, but it has not run in CI and is not committed.
- Where a `clk_reg` edge coincides with edge R + 68 of `clk`, the specification lets the
  status copy's load come one `clk_reg` edge earlier than counted. The model and the version
  bench accept the counted edge or one edge later, and the design loads at the counted edge in
  the coincident-edge run. The specification gives no edge counts for the commit handshake
  under coincident edges, and the bench's windows there are derived.
- The spared lane's tie wires couple to the nets beside them: the lane's timing arcs move by
  at most 3.2 ps and its pin loads by at most 0.75 fF (`make check-spares-views`, limits of
  5 ps and 1 fF). The top is signed off on the spared lane's own views.
- Top IR drop in sign-off: 2.0931% (VDD) and 2.1727% (VSS) against the top-level share of
  1.5% (record-1.4, as since release 1.1). The check draws the 45.45 mW of each lane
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
- Top setup at SS is +33.1 ps on `12_version` against +33.7 ps in release 1.3, and FF hold
  on `11_spares` +7.9 ps against +8.7 ps. The paths, their wires and their capture clocks are
  unchanged. Their input delays count from the register nearest the mean clock arrival, and
  that register changed as the tie wires' coupling moved clock arrivals by fractions of a
  picosecond (runs/record-1.4.rst).
- The version bench (release 1.4) adds a run whose `clk_reg` edges fall on `clk` edges and a
  direct commit check across a core reset, which catches the commit-copy fault by its own
  message. Only the crosscheck and coincident-edge tests run with coincident edges in
  sign-off; the other five such runs are in `make version-bench-long`, which passed in 499 s on
  the working tree's version copy, without a run record. An RTL
  bench cannot shift the chains, so a scan shift that scrambles a flag is covered only by the
  scan shift simulation of the netlist.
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
  judged markers in 548 windows, seeds 2 and 3 on the working tree's build of the same
  layout. On release 1.4 only the default seed has run (record-1.4).
- The repair path of `make eco-top` was exercised once, on a copy with loads added on
  purpose (runs/eco-repair-1.rst). Only its buffering ran; its resizing has not, because the
  loaded drivers were scan flops.
