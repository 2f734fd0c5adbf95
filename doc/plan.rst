Oleaster-TSU design plan
========================

Oleaster-TSU is the batched B+tree search unit of the analytics accelerator. The
accelerator carries 32 of them, one per HBM3 channel, and each runs at 1.0 GHz in ASAP7.
A unit takes queries (a 32-bit key and a 16-bit tag) at four per cycle, sorts each batch
of up to 256 queries by key, and walks a B+tree held in memory one level at a time
through a single 512-bit AXI4 read port. Every query leaves as one tagged result.

The design has two levels. The top ``tsu`` holds the spine as flat logic and eight
placements of one hardened partition, the search lane ``tsu_lane``. The planned size is
about 224,000 cells and 48 SRAMs, with 26,000 cells and six SRAMs in each lane.

Sorting is what makes the walk cheap. Within a sorted batch the queries that reach one
node form a contiguous range. Each level then costs one read per distinct node rather than
one per query. The ports, registers, data formats and reset behavior are specified in
`Oleaster-TSU interface <interface.rst>`_, and this page does not repeat them.

Normal operation
----------------

You place the tree in memory as 64-byte nodes, write ROOT, HEIGHT and BATCH_SIZE, and
then write CONTROL with ENABLE and COMMIT set. When COMMIT reads 0 again the core has
taken the new configuration and applies it from its next batch. You then send queries
on the query stream, four records to a beat. A batch closes after BATCH_SIZE / 4 beats or
at ``tlast``. Its results come back on the result stream, two to a beat and in any order,
and you match them to queries by tag. STATUS.BUSY is 1 while a batch in the core still
owes results.

To search another tree you write the new ROOT and HEIGHT and commit again. Batches that
the unit has already taken finish on the tree they started with. You do not need to drain
the unit between trees.

Inside the unit a batch takes these steps:

1. The spine replaces absent and invalid records with pads, sorts each beat into a run of
   four, and deals the batch to one lane with a free batch SRAM, one run a cycle. The
   first run carries the batch's root and height and the last run carries a last flag.
2. The lane writes the runs into its free batch SRAM and merges them pairwise into one
   sorted batch.
3. The lane walks the tree level by level. For each node that some of its queries reach
   it sends a node request to the spine, which grants one request a cycle onto the read
   port and returns the node to the lane.
4. At an inner node the compare splits the node's range of queries among the children.
   At a leaf it gives the results, which the lane sends to the spine and the spine puts
   on the result stream.

Throughput
~~~~~~~~~~

The read port carries one node a cycle, and it is the unit's limit. A random set of 256
keys reaches :math:`n(1-(1-1/n)^{256})` of the n nodes of a level on average. On a full
tree of height 4 (16 children per inner node, 4,096 leaves) a batch therefore reads the
root, all 16 nodes of level 2, about 162 of the 256 nodes of level 3 and about 248 leaves,
427 reads in all. The port then sustains about 0.6 queries a cycle, well below the query
stream's four, and ``s_axis_query_tready`` is low much of the time under sustained load.

A lane merges a full batch in six passes of 256 cycles (runs of 4 to 8, and so on up to
128 to 256, one record a cycle). It walks the batch in at most 256 + 427 = 683 compare
cycles, because at a compare width of four a level takes at most 64 compare cycles plus
one per node fetched. At 2,219 cycles per batch the eight lanes could ask for about 1.5
nodes a cycle, which leaves the lanes about 50% more capacity than the port can use. The
workload run measures the port's busy share, and the goal is at least 90%.

Architecture
------------

Spine
~~~~~

The spine is one row of logic between the two rows of lanes. The read port is at its west
end and the query and result streams are at its east end.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``tsu_query_in``
     - Takes one beat a cycle, counts beats into batches, replaces absent and invalid
       records with pads (key 0xFFFFFFFF, valid 0) and drives ``tready``.
   * - ``tsu_bitonic4``
     - Sorts the four records of a beat by key in a bitonic network of six
       compare-exchange elements and three register stages, one run a cycle.
   * - ``tsu_dealer``
     - Deals each batch to one free lane with the root and height in force at its first
       beat. Keeps the order in which batches were dealt and each batch's count of valid
       records.
   * - ``tsu_node_arb``
     - Holds a request FIFO per lane and grants one request a cycle onto the AR channel,
       to the lane whose oldest unfinished batch was dealt first. Records each issued ID
       in the outstanding table.
   * - ``tsu_node_ret``
     - Captures each read-data beat, drops stray beats and sends the node east on the
       return bus with a one-hot lane valid.
   * - ``tsu_result_merge``
     - Holds a result FIFO per lane and puts one beat from one lane on the result stream
       each cycle. Counts results back per batch for STATUS.BUSY.
   * - ``tsu_regs``
     - Serves the register port on ``clk_reg``.
   * - ``tsu_cfg_sync``
     - Carries a committed configuration to the core, and the status back, over a
       four-phase handshake with two-flop synchronizers (``tsu_sync2``). Both sides reset
       to idle.
   * - ``tsu_reset_sync``
     - Asserts each domain's reset asynchronously and releases it synchronously.
       ``test_mode`` holds it inactive in scan shift.

The sorter is the bitonic merge network of "Data Processing on FPGAs" (section 4.1,
Figure 4 and Table 2) cut to four inputs. The lane's merge is a FIFO merge sorter in the
sense of "In-memory database acceleration on FPGAs: a survey" (section 6.3.2), with the
two batch SRAMs standing in for its FIFOs.

The four long routes are the run bus west from the dealer, the requests west to the
arbiter, the return bus east from the read port and the results east to the merge. Each
has a register stage at the boundary of lane columns 1 and 2 and another at column 3,
so no hop is longer than about 330 µm. The credits, the lanes' free flags and the lane
reset travel through the same stages.

Lane
~~~~

A lane has no identity, which lets one database serve all eight places. Each lane port is
registered inside the lane next to its pin.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Job
   * - ``tsu_lane_ingest``
     - ``u_ingest``
     - Writes one run a cycle into the free batch SRAM and takes the batch length
       (1 to 64 runs) from the last flag.
   * - ``tsu_lane_merge``
     - ``u_merge``
     - Merges the sorted runs pairwise, one record a cycle, between batch SRAMs A and B.
   * - ``tsu_lane_walk``
     - ``u_walk``
     - Expands level entries into node requests, allocates node-buffer slots with their
       query ranges and frees them.
   * - ``tsu_lane_nodebuf``
     - ``u_nodebuf``
     - Holds 64 slots of 512 bits in two SRAMs side by side.
   * - ``tsu_lane_compare``
     - ``u_compare``
     - Compares ``COMPARE_WIDTH`` queries a cycle with an inner node's 15 keys (child
       runs) or a leaf's eight keys (results).
   * - ``tsu_lane_result``
     - ``u_result``
     - Buffers results and sends them on ``res_*``, two to a beat.

The merge holds each input run's current and next rows in registers. Its one-cycle
select-and-advance loop is then a 32-bit compare, a select and the next read address,
with no SRAM read inside it. After the last pass the sorted batch sits in one batch SRAM,
and the other SRAM takes the next batch's runs while this one is walked.

A returning node goes straight into the compare's node register when the compare is
ready, and into the node buffer otherwise. The compare reads the buffer only in a cycle
with no returning node, and takes buffered nodes in the order in which they arrived. The
single-port buffer then does not halve the node rate. A returning node can go ahead of
nodes that wait in the buffer, because strict arrival order let a stream of returns hold
up every buffered node (a leaf level of 246 nodes took 571 cycles that way, against 316
for 256 nodes now).

A level entry is written at most once per compare cycle, that is at most once per batch
row and parent. It holds the parent's child base, the row, and for each of the four
positions the child index, a start flag and a membership bit. A row whose queries all
continue the open child, with no child starting and not the node's last row, writes no
entry. The next entry then carries a gap flag and a half-row bit in bits 63 and 62, and
the walk extends the open child up to that entry's first position. The walk expands each
entry into child requests at one a cycle, so a child that spans many rows is requested as
soon as its end is known rather than after one entry per row has been read. A walk range ends at the first record with key
0xFFFFFFFF, and an error response ends the walk of that node's queries with an error
result for each.

``COMPARE_WIDTH`` is planned at four. Two to four is accepted once trial synthesis has
shown the lane's size and timing.

Figures from trial synthesis follow in the run records.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Size (µm)
     - Holds
   * - ``u_merge/u_batch_a``, ``u_merge/u_batch_b``
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.80
     - One batch of 256 records, four to a row
   * - ``u_nodebuf/u_lo``, ``u_nodebuf/u_hi``
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.80
     - 64 node slots, bits [255:0] and [511:256] of each node
   * - ``u_walk/u_level_0``, ``u_walk/u_level_1``
     - ``fakeram_256x64``
     - 256 x 64
     - 16.72 x 42.00
     - The current and the next level's entries

Each macro sits behind a wrapper (``tsu_sram_64x256``, ``tsu_sram_256x64``). All pins are
on the macro's left edge in M4. Both macros have typical Liberty only. Figures that rest
on them are estimates, and timing derates the macros by 10%. Each macro has a simulation
model in the project in which read data is undefined after a cycle without a read.

A level needs at most 256 entries, because each entry holds at least one of the batch's
256 queries.

Choices made in the implementation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan left three points open, and the RTL settles them as follows.

* Each lane starts with 8 request credits and 8 result credits, and the spine holds an
  8-entry request FIFO and an 8-beat result FIFO for each lane. The depth follows from
  the credit loop (see `Credits and FIFOs`_).
* Stray beats are filtered in the spine. The arbiter sets a bit in an outstanding table of
  8 x 64 bits for each ID it issues, and the return path clears the bit and passes on only
  beats whose bit is set. A lane therefore sees returns only for its outstanding slots.
* Scan has four chains in each lane and eight in the spine, 40 in all. Their numbering on
  ``scan_in`` and ``scan_out`` is given in the interface specification.

Clocking
--------

``clk`` enters at the centre of the north edge. A buffered H-tree on M6 and M7, built by
a script in the project rather than by general clock tree synthesis, takes it to twelve
matched taps: the clock pins of the eight lanes and four spine taps, one per lane column.
Because the tree ends at the lane's clock pin, one lane database with one internal tree
serves all eight places.

The tree is laid out as follows:

1. The trunk runs south on M7 down the channel between ``u_lane1`` and ``u_lane2`` to
   the centre of the block, in the spine strip.
2. The first level runs west and east on M6 to the midpoints between columns 0 and 1 and
   between columns 2 and 3.
3. The second level runs on to the centre of each lane column.
4. The third level splits north to the top lane's clock pin and south to the bottom
   lane's, and the column's spine tap is taken at the split.

The lane clock pin sits near the middle of the lane's south edge. In both orientations it
keeps its x position, and the three taps of a column therefore lie on one vertical line.
All branches have the same cells and the same wire length (the spine tap gets a short
detour in the strip to match the lane arms). Matching by structure rather than by tuning
at one corner keeps the taps matched at both SS and FF.

Below a spine tap, ordinary clock tree synthesis builds the spine's local trees, with all
gated nets listed, balanced to the lane's internal insertion delay as the lane's timing
view gives it. It does not balance gated branches. The ungated leaves under each tap are
therefore delayed with inserted buffers after the tree is built, before timing repair.

.. list-table::
   :header-rows: 1

   * - Budget
     - SS
     - FF (estimate)
   * - Clock pin to the taps
     - about 300 ps
     - about 170 ps
   * - Below a tap, clock gate included
     - at most 250 ps
     - about 140 ps
   * - Insertion with the 5% late derate (limit 595 ps)
     - at most 578 ps
     - about 330 ps
   * - Spread of the twelve tap arrivals
     - at most 20 ps
     - at most 20 ps
   * - Skew between flops
     - at most 100 ps
     - at most 100 ps
   * - Lead of the SRAM clock pins over their driving flops
     - 50 to 60 ps
     - at least 30 ps

The FF figures take the kit's buffer delays at FF as 0.57 of those at SS. A clock gate
adds 46 to 76 ps at SS, which must fit inside the 250 ps below its tap. Skew is the
spread of arrival at flops, which is how the sign-off command measures it. The SRAM clock
pins are early on purpose, and their lead is budgeted separately below.

SRAM early branch
~~~~~~~~~~~~~~~~~

Each lane's SRAM clock pins hang on an early branch of the lane tree, 50 to 60 ps at SS
ahead of the flops that drive them. The reason is hold at FF. An SRAM input needs 50 ps of
hold at every corner, while a flop's clock-to-output at FF is only 31 to 38 ps. With the 8
ps hold uncertainty an SRAM input that shares the flops' clock misses hold by 20 to 27 ps
before OCV. Fixing that with buffers takes up to five per input once skew and OCV are
counted (see `Hold-buffer area`_), which alone would use up the lane's hold-buffer
allowance.

A lead built from buffers shrinks with them to about 0.57 of its SS value at FF. A lead of
50 to 60 ps at SS is therefore about 30 ps at FF, which covers the shortfall with a few
picoseconds left for OCV. The lead costs writes 50 to 60 ps at SS, which they can spare
because the SRAM inputs come straight from registers. Reads gain the same time, and it
goes to the path behind the SRAM's clock-to-output of about 240 ps (218 ps derated by
10%).

Register clock and scan
~~~~~~~~~~~~~~~~~~~~~~~

``clk_reg`` (100 MHz, asynchronous to ``clk``) feeds only ``tsu_regs`` through an
ordinary tree. In scan shift both clocks run at 100 MHz, ``scan_en`` and ``test_mode``
are held at 1, and the clock gates pass the clock through their test enable.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane is planned at about 153.8 x 142.6 µm (see `Lane area`_). Its height is set by a
column of three macros and its width by the 53% utilization. Routing uses M1 to M5, with
the M1, M2, M4 and M5 grid.

The macros stand in two columns at the west and east edges, with their pin edges facing
the middle (the west column is mirrored). From south to north each column holds a node
buffer next to the ``ret_`` pins, a batch SRAM and a level SRAM. The compare sits between
the node buffers, the merge between the batch SRAMs and the walk between the level SRAMs.
Macro rows start on a 2.16 µm step so that the pins of every macro lie on M4 tracks, and
each macro has a 2 µm halo.

All signal pins and the clock pin are on the south edge, on M3 and M5 in turn, between
the halos of the two node buffers, because the macros block M1 to M4 where they meet the
edge. The pin order follows the data flow from west to east. The low half of ``ret_data``
is next to ``u_lo``, then come the result, request and return control pins, the run
control, scan and clock pins near the middle, ``run_data``, and the high half of
``ret_data`` next to ``u_hi``.

The power grid has M1 and M2 rails with straps on M4 and M5, and the M5 straps run over
the macros to reach their supply pins.

Top outline
~~~~~~~~~~~

The top is 2:1 and holds four lane columns, the top row in R0 and the bottom row mirrored
(MX), so that the pins of all eight lanes face the spine strip between the rows. The lanes
sit flush with the west, east and north edges. The bottom row is raised by about a micron
so that the mirrored lanes' tracks meet the top's.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (µm)
   * - Lane
     - 153.8 x 142.6
   * - Lane pitch, lane and channel
     - 165.5
   * - Channel between lanes
     - 11.7
   * - Block
     - 650.2 x 326.2
   * - Spine strip
     - 650.2 x 40.0

The lane pitch is snapped to 0.432 µm, the common step of the site and of the M1, M3 and
M5 tracks, which leaves the channels just under 12 µm. All eight copies are then on
track.

Figures from trial synthesis follow in the run records.

About 1,300 to 1,700 wires cross each column boundary (see `Strip width and wires`_), more
than the strip can carry beside the spine's logic. The 512-bit return bus therefore runs
east on M6 over the top lane row, and the run bus runs west on M6 over the bottom row.
Their tracks are reserved before routing, 600 M6 tracks for the return bus from the west
edge to the middle of column 3 and 360 for the run bus from the middle of column 1 to the
east edge. The bands are kept clear of the H-tree and of the power via stacks, and each
bus drops on M7 to its register stage in the strip.

The read port's pins are on M4 and M6 along the west edge of the strip, and the query and
result streams on M4 and M6 along its east edge. ``clk``, ``clk_reg``, the resets,
``reg_*`` and the scan ports are on M3, M5 and M7 at the centre of the north edge (``clk``
on M7) and reach the spine down the channel between ``u_lane1`` and ``u_lane2``.

The top routes signals on M1 to M7. Its power straps on M8 and M9 are stacked down to the
lanes' M5 straps.

The spine is placed west to east in data-flow order. The node return and the arbiter are
at the west end, the register block and the configuration crossing are in the middle below
the north pins, and query ingest, the sorter, the dealer and the result merge are at the
east end. The column stages are held at the column 1 and 2 boundary and at column 3.

Targets
-------

Setup is timed at SS (0.63 V, 100 °C) and hold at SS and at FF (0.77 V, 0 °C), with 5%
OCV and extracted parasitics, flat across both levels.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Checked by
   * - Core clock
     - 1,000 ps, setup uncertainty 30 ps, hold uncertainty 8 ps
     - Sign-off timing
   * - Register clock
     - 100 MHz, asynchronous to the core clock
     - Sign-off timing and crossings
   * - Modes
     - Functional and scan shift (100 MHz), full scan and clock gating
     - Sign-off timing, scan shift simulation
   * - Port budgets
     - Read port 400 ps, query and result streams 500 ps, register port 4.5 ns
     - Sign-off timing
   * - Insertion delay
     - At most 595 ps from ``clk`` to any flop or SRAM clock pin
     - Insertion script
   * - Skew
     - 100 ps
     - Sign-off timing, skew script
   * - Tap arrivals
     - Within 20 ps of each other at SS and at FF
     - Tap script
   * - Hold buffers
     - Under 10% of cell area
     - Hold-buffer script
   * - Vt mix
     - SLVT at most 35% of cells, LVT unrestricted
     - Vt script
   * - Utilization
     - Lanes 53%, channels between lanes at most 12 µm
     - Floorplan check
   * - Routing layers
     - Lanes M1 to M5, top M1 to M7, M8 and M9 for power
     - Floorplan check, sign-off routing
   * - Static IR drop
     - 2% per rail, 0.6% in a lane and 1.4% at the top
     - Sign-off IR at each level
   * - SRAM power for IR
     - 3 mW per 256x64 macro, 4 mW per 64x256 macro
     - Sign-off IR at each level
   * - Node return
     - At most 5 cycles from the read-data pins to the farthest node-buffer write
     - RTL assertions, latency script
   * - Read-port use
     - At least 90% busy in the workload run
     - ``+test=workload``
   * - Compare cycles
     - At most 64 plus the nodes fetched, per level at width four
     - ``+test=workload``, ``+test=lone_lane``

Test and sign-off
-----------------

The interface specification and a reference model in Python come before the RTL. The
self-checking testbench of the top is written from the specification alone. It compares
each result with a reference search in the testbench (tag, value, found and error), checks
that each valid query gets one result and no more, and leaves the order free. Its runs are
listed below. They run in Verilator under the sign-off command and in the four-state
simulator, which also checks that no control output is unknown after reset.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=workload``
     - Walks a tree of height 4 with at least eight full batches per lane, a memory
       latency of 48 cycles and no backpressure. Prints ``FIGURE port_busy_pct`` and the
       largest compare-cycle count of any level against 64 plus its nodes. Its activity
       gives the power for the IR analysis.
   * - ``+test=random``
     - Random trees of heights 1 to 8 and random batch sizes, with a reordering memory of
       random latency and backpressure on all channels.
   * - ``+test=short``
     - Batches closed early by ``tlast``, single-beat batches, partial beats, reserved
       keys, duplicate tags and keys, and BATCH_SIZE and HEIGHT writes out of range.
   * - ``+test=errors``
     - Error responses and stray beats, with STATUS.STRAY.
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic with reads outstanding at a memory model that is
       not reset. The reset is asserted between clock edges, and an access follows in the
       first cycle after release.
   * - ``+test=reg_reset``
     - Register reset alone after odd and even numbers of commits, with trees changed
       between batches, asserted between clock edges and followed by an access in the
       first cycle after release.
   * - ``+test=lone_lane``
     - One lane walks a deep, full tree alone. Checks compare cycles per level against 64
       plus the nodes fetched.
   * - ``+test=result_rate``
     - One lane has results. Checks that the result stream carries two a cycle.

The RTL carries assertions on the node-return stage count of each lane. The testbench must
cover 90% of the RTL's lines and branches and catch the mutants that the sign-off command
plants. A scan shift simulation shifts a pattern through all 40 chains. The kit's scan
flop has only an inverted output. A chain can therefore invert what it shifts, and the
simulation expects each chain's polarity.

Scripts in the project measure what the sign-off command does not:

* insertion delay, skew and tap arrivals at SS and FF, with the tap-arrival table that
  goes with the hand-off
* hold-buffer area against cell area, and the Vt mix
* utilization, channel widths, pin sides and layers, macro keep-outs and orientation,
  scan chains and routing layers (the floorplan check)
* node-return latency per lane on the netlist
* flat timing across both levels with each level's extracted parasitics

The sign-off command runs on the lane first and then on the top, with the limits kept in
``signoff/``. Each landing runs ``signoff run --only lock,design,bench`` (mutants from the
first landing whose testbench passes, coverage from RTL freeze on), the flow of both
levels through global placement with the floorplan check, an equivalence proof of the last
netlist against the RTL, and ``signoff run --early`` on each level. ``make signoff``
rebuilds both levels from a clean checkout to GDS outside CI and runs the command and the
scripts. A target that is not yet met stands in ``signoff/pending`` with its figure. The
design is signed off when one such run gives SIGNOFF PASS at both levels and the scripts
pass.

Sizes and margins
-----------------

Lane area
~~~~~~~~~

The six macros cover 4 x 33.25 x 46.8 + 2 x 16.72 x 42.0 = 7,629 µm². The cells are
estimated at 3,000 to 5,000 µm², that is 26,000 cells at 0.12 to 0.19 µm² on average
(a scan flop is 0.36 µm² and most gates are 0.06 to 0.1 µm²). At 53% utilization, cells
and macros over the core, the core is then 20,000 to 24,000 µm². The plan takes
3,500 µm² of cells, which gives (7,629 + 3,500) / 0.53 = 21,000 µm².

A column stacks two 64x256 macros on 47.52 µm rows and a 42.0 µm level SRAM, 137.04 µm
in all. With 2.16 µm margins and rounding up to the 4.32 µm die step the lane is
142.56 µm tall, and the core 138.24 µm. The core is then 21,000 / 138.24 = 151.9 µm wide,
and with 0.54 µm side margins on the 1.728 µm die step the lane is 153.8 µm wide. Between
the node buffers' halos that leaves 82.2 µm of south edge for the pins.

Figures from trial synthesis follow in the run records.

Strip width and wires
~~~~~~~~~~~~~~~~~~~~~

The lanes sit flush with the west, east and north edges, and the block is 2:1. With lanes
of W x H and channels of c the block is 4W + 3c wide, and the strip is about
2W + 1.5c - 2H tall, less the bottom row's lift and the rounding to the 2.16 µm row step.
At 153.8 x 142.6 µm with 11.7 µm channels that is 40 µm. The strip grows by about 2.7 µm
for each 100 µm² of lane cells, because they widen the lane and the block stays 2:1. A
square lane would leave only about 16 µm.

The wires that cross a column boundary are counted in the table below, with one valid per
lane on the run and return buses, 39 wires per lane request and 131 per lane result beat.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Return bus
     - Run bus
     - Requests
     - Results
     - Credits and flags
     - Total
     - Left in the strip
   * - Columns 0 and 1
     - 525
     - 296
     - 234
     - 262
     - 12
     - 1,329
     - 508
   * - Columns 1 and 2
     - 523
     - 298
     - 156
     - 524
     - 12
     - 1,513
     - 692
   * - Columns 2 and 3
     - 521
     - 300
     - 78
     - 786
     - 14
     - 1,699
     - 878

With the return and run buses over the lane rows, the strip keeps 508 to 878 wires. The
strip has 833 M4 tracks and 625 M6 tracks, 1,458 in all, and the busiest boundary uses 60%
of them. That is the tightest routing margin in the block, and the global route of the top
confirms it. The results dominate at the east end, because each lane's result beat runs to
the merge on its own wires. Over the lane rows the return bus's band of 600 tracks takes
27% of the 2,227 M6 tracks of the top row, and the run bus's 360 tracks take 16% of the
bottom row's.

The 8-entry FIFOs hold 8 x 8 x 38 bits of requests and 8 x 8 x 130 bits of results,
10,752 bits, and the outstanding table adds 512. The spine will therefore come out well
above the 16,000 cells first estimated. In a strip of 650 x 40 µm it still fills only a
small part of the area, and the strip's routing is the tighter limit.

Figures from trial synthesis follow in the run records.

Pins per edge
~~~~~~~~~~~~~

A slot is every second routing track, so that each pin can be reached from both sides.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Slots
     - Used
   * - Lane south edge, 82.2 µm between the node buffers
     - 999
     - M3 and M5
     - 1,141 + 856 = 1,997
     - 50%
   * - Top west edge of the strip, 40 µm (read port)
     - 585
     - M4 and M6
     - 416 + 312 = 728
     - 80%
   * - Top east edge of the strip, 40 µm (query and result streams)
     - 437
     - M4 and M6
     - 416 + 312 = 728
     - 60%
   * - Top north edge over the 11.7 µm centre channel
     - 169
     - M3, M5 and M7
     - 161 + 121 + 91 = 373
     - 45%

The lane's pins alternate between M3 and M5, which puts 499 pins on the 856 M5 slots
(58%). On M5 alone they would not fit. The read port needs more than the 416 M4 slots of
its edge, which is why it also uses M6, and it is the fullest edge of the block. The north
pins can also spread along the edge over the lanes and drop on M7 if the channel is
crowded.

Node-return latency
~~~~~~~~~~~~~~~~~~~

A read-data beat is on the pins in cycle 0 and captured by the port register at edge 1.
The stray filter adds no cycle. Lanes in columns 0 and 1 take the bus straight from the
port register, lanes in column 2 after the stage at the column 1 and 2 boundary, and lanes
in column 3 after the stage at column 3 as well.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Bus stages
     - Lane input register
     - Node written
   * - ``u_lane0``, ``u_lane1``, ``u_lane4``, ``u_lane5``
     - none
     - edge 2
     - edge 3
   * - ``u_lane2``, ``u_lane6``
     - edge 2
     - edge 3
     - edge 4
   * - ``u_lane3``, ``u_lane7``
     - edges 2 and 3
     - edge 4
     - edge 5

The farthest lanes meet the limit of five cycles with no cycle to spare. A stage at each
column would put their write at edge 6.

Node-buffer round trip
~~~~~~~~~~~~~~~~~~~~~~

A slot is held from its allocation until the compare has taken its node. For the lanes in
column 3, farthest from the arbiter, that round trip is one cycle for the lane's request
register, two for the column stages, one for the arbiter FIFO, one for the AR register,
one for the handshake, the memory's latency, five for the return and about three for the
compare to take the node and free the slot. That is the memory's latency plus about 14
cycles. A lone lane that keeps the port busy needs one slot per cycle of round trip. The
64 slots therefore cover a memory of up to about 50 cycles. The workload run uses 48
cycles, which leaves two slots in hand.

Credits and FIFOs
~~~~~~~~~~~~~~~~~

A request credit goes around a loop of about eight cycles for a lane in column 3. The
request passes the lane's output register, the two column stages and the arbiter FIFO, and
the credit comes back through the two stages and the lane's input register before the lane
can spend it again. Eight credits let that lane issue a request each cycle. The result
credit of a lane in column 0 has the same loop toward the merge at the east end. Eight
result credits therefore let one lane fill the result stream. A spine FIFO cannot hold
more entries than its lane has credits, and each has eight.

The lane's result FIFO must keep ``res_*`` busy while the compare waits for room in it.
The compare adds up to four results a cycle and the FIFO drains two. The compare starts a
row only when the FIFO has room for its four results, and the row arrives P + 1 cycles
later, where P is the number of compare stages from the row read to the FIFO write. To
keep from running dry in that time the FIFO needs a depth of 2(P + 1) + 4 results. The
compare is planned with P = 4, which gives 14 results, and the FIFO holds 8 beats (16
results). A deeper compare needs a deeper FIFO by the same rule.

Insertion budget
~~~~~~~~~~~~~~~~

About 300 ps from the clock pin to the taps and at most 250 ps below a tap add up to 550
ps at SS. The 5% late derate makes that 578 ps, inside the 595 ps limit with 17 ps to
spare. The largest total that fits with the derate is 595 / 1.05 = 567 ps. The H-tree and
the trees below the taps may together overrun their budgets by no more than 17 ps. A gated
spine sink would come to 596 to 626 ps if its clock gate's 46 to 76 ps were added on top
of the 250 ps instead of inside it.

Figures from trial synthesis follow in the run records.

Hold-buffer area
~~~~~~~~~~~~~~~~

The limit is 10% of cell area, about 350 µm² in a lane of 3,500 µm² of cells, or about
6,000 of the smallest hold buffers (0.058 µm²). A lane has 1,204 SRAM inputs (264 on each
64x256 macro and 74 on each 256x64 macro). Five buffers on each would come to 6,020
buffers, 351 to 439 µm² depending on the cell, which is the whole allowance before scan
and before any spine-to-lane path. With the early branch the SRAM inputs need none, and
the allowance goes to flop-to-flop paths. Paths between the spine and a lane share their
clock only down to the column split or higher, which costs them up to about 25 ps of OCV
at FF. Most of them run 80 to 330 µm of wire, whose delay covers that. Hold buffers are
expected there only on the short hops between a column stage and the lanes of its column.

Figures from trial synthesis follow in the run records.

IR drop
~~~~~~~

The drop inside a lane adds to the drop of the top's grid at the lane's M5 straps. The 2%
limit is therefore shared between the levels, 0.6% in a lane and 1.4% at the top. At 0.7 V
that is 4.2 mV and 9.8 mV. The top gets the larger share because its grid carries the
current of all eight lanes over the whole block, down from M8 and M9. A lane's six SRAMs
take 22 mW for the analysis (31 mA at 0.7 V), and the eight lanes 176 mW, before the
logic's power from the workload run.

Figures from trial synthesis follow in the run records.

Lane port budgets
~~~~~~~~~~~~~~~~~

Each lane port is registered at its pin, and the spine register at the other end is up
to about 330 µm away. The lane's constraints give each port 400 ps of the cycle outside
the lane, in both directions, for the spine register's clock-to-output and that hop at
SS. They also require the lane's outputs to hold for 30 ps after the clock edge at the
pin. These budgets are checked by flat timing across both levels.

Figures from trial synthesis follow in the run records.
