# Oleaster-TSU

Oleaster-TSU is the batched B+tree search unit of an analytics accelerator, one per HBM3
channel, built in ASAP7 at 1.0 GHz. It takes queries (a 32-bit key and a 16-bit tag) at
four per cycle on an AXI4-Stream, sorts each batch of up to 256 queries by key, deals the
batch to one of eight search lanes, walks a tree of 64-byte nodes in memory through one
512-bit AXI4 read port, and returns one tagged result per query at two per cycle. The top
level `tsu` holds the spine as flat logic and eight placements of one hardened lane,
`tsu_lane`, with six SRAMs each.

![Placed lane](runs/lane.png)

The interface is specified in [doc/interface.rst](doc/interface.rst), the plan with its
floorplan, clocking and derived sizes in [doc/plan.rst](doc/plan.rst), and the design
review in [doc/design_review.rst](doc/design_review.rst). The run records are in
[runs/](runs/runs.rst).

**Status: not signed off.** The design is at its first placement. No level has been
through a whole sign-off run, and the clock tree, routing and GDS of the top are not built
in this commit. Open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from commit ae5759b (synthesis and placement) and e878e85 (bench) unless a
row says otherwise. Placed figures use ideal clocks and estimated wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1,000 ps at SS, 30 ps setup uncertainty, 5% OCV | lane placed WNS +84.2 ps, TNS 0 | [lane-place-1](runs/lane-place-1.rst) |
| Spine timing | as above | +1.0 ps estimated at synthesis | [synth-1](runs/synth-1.rst) |
| Lane size | about 26,000 cells, COMPARE_WIDTH 2 to 4 | 24,019 cells at width 4 | [synth-1](runs/synth-1.rst) |
| Spine size | about 16,000 cells | 34,163 cells (per-lane queues, see the record) | [synth-1](runs/synth-1.rst) |
| Lane utilization | 53% | 53.2% (cells and macros over the core) | [lane-place-1](runs/lane-place-1.rst) |
| Read-port use, workload | at least 90% | 93% | bench `+test=workload` |
| Level compare cycles | at most 64 plus nodes | 83 against 65 at the root level: open | bench `+test=lone_lane` |
| SLVT share | at most 35% of cells | 0.9% lane, 0.5% spine (synthesis) | [synth-1](runs/synth-1.rst) |
| Insertion delay, skew, tap arrivals | 595 ps, 100 ps, 20 ps | not built | |
| Hold buffers | under 10% of cell area | not built | |
| Static IR drop | 0.6% lane, 1.4% top | not built | |
| Node return | at most 5 cycles | 5 by construction, RTL assertions | |
| DRC, LVS | no error beyond a stock block's | not built | |

## Building

You need the tools of the ASAP7 flow on this machine: synthesis, place and route, the
four-state simulator and the equivalence checker are named in [tools/](tools/README.rst),
with their versions and the step each one runs. The sign-off command `signoff` must be
installed; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The CI checks: model tests, sign-off's lock, design, bench and mutant checks at both levels, the lane flow through global placement, its floorplan check and equivalence, and early sign-off runs of both levels |
| `make synth` | Synthesizes both levels into `build/` |
| `make place-lane` | Lane floorplan, scan, power grid and placement |
| `make eq` | Equivalence of every netlist with the RTL |

The test command is `make test`; `.ci/run` installs what it needs and calls it.

A stage reruns when the content of its inputs changes, not their dates. Keep `build/` as a
link to a folder outside the checkout so that a clean checkout starts empty.

## Open items

- The root level of a lane walks at about 2.2 cycles a batch row, so `+test=lone_lane`
  fails. This is a design fault being corrected, and it blocks the mutant check.
- The clock trees, the top's routing, the GDS of both levels and a whole sign-off run are
  the next stage of work.
