Oleaster-TSU design plan
========================

Oleaster-TSU is the batched B+tree search unit of the analytics accelerator. The
accelerator carries 32 of them, one per HBM3 channel, and each runs at 1.0 GHz in ASAP7.
A unit takes queries (a 32-bit key and a 16-bit tag) at four per cycle, sorts each batch
of up to 256 queries by key, and walks a B+tree held in memory one level at a time
through a single 512-bit AXI4 read port. Each query leaves as one tagged result.

The design has two levels. The top ``tsu`` holds the spine as flat logic and eight
placements of one hardened partition, the search lane ``tsu_lane``. The planned size is
about 224,000 cells and 48 SRAMs, with 26,000 cells and six SRAMs in each lane. As
synthesized, a lane has 24,158 cells and the spine 24,482, about 218,000 in all.

Sorting is what makes the walk cheap. Within a sorted batch the queries that reach one
node form a contiguous range. Each level then costs one read per distinct node rather than
one per query. The ports, registers, data formats and reset behavior are specified in
`Oleaster-TSU interface <interface.rst>`_.

Normal operation
----------------

You place the tree in memory as 64-byte nodes, write ROOT, HEIGHT and BATCH_SIZE, and
then write CONTROL with ENABLE and COMMIT set. When COMMIT reads 0 again the core has
taken the new configuration and applies it from its next batch. You then send queries
on the query stream, four records to a beat. A batch closes after BATCH_SIZE / 4 beats or
at ``tlast``. Its results come back on the result stream, two to a beat and in any order,
and you match them to queries by tag. STATUS.BUSY is 1 from the first beat of a batch until
the batch has given all its results.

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
   At a leaf it gives the results. The lane holds them until the spine asks for them, two
   at a time, and the spine puts them on the result stream.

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
       records, and offers no new batch while one 32 or more numbers older is unfinished.
   * - ``tsu_node_arb``
     - Holds an 8-entry request queue per lane and grants one request a cycle onto the AR
       channel, to the lane whose oldest unfinished batch was dealt first. Records each
       issued ID in the outstanding table.
   * - ``tsu_node_ret``
     - Captures each read-data beat, drops stray beats and sends the node east on the
       return bus with a one-hot lane valid.
   * - ``tsu_result_merge``
     - Grants one lane a cycle, brings the granted beats east on one shared path into a
       9-entry buffer and puts them on the result stream. Counts results back per batch
       for STATUS.BUSY.
   * - ``tsu_regs``
     - Serves the register port on ``clk_reg``.
   * - ``tsu_cfg_sync``
     - Carries a committed configuration to the core, and the status back, over a
       four-phase handshake with two-flop synchronizers (``tsu_sync2``). Both sides reset
       to idle.
   * - ``tsu_reset_sync``
     - Catches each domain's reset pin and synchronizes both of its edges, and holds the
       core reset for 64 cycles.
       ``test_mode`` holds it inactive in scan shift. The core's copy ends in a third rank
       of three flops, one for the core and one for each port edge.

The sorter is the bitonic merge network of "Data Processing on FPGAs" (section 4.1,
Figure 4 and Table 2) cut to four inputs. The lane's merge is a FIFO merge sorter in the
sense of "In-memory database acceleration on FPGAs: a survey" (section 6.3.2), with the
two batch SRAMs standing in for its FIFOs.

The four long routes are the run bus west from the dealer, the requests west to the
arbiter, the return bus east from the read port and the results east to the merge. Each
has a register stage at the boundary of lane columns 1 and 2 and another at column 3. A
hop then spans at most two lane columns and their channels, 2 x (174.528 + 11.664) =
372.4 µm. The request credits, the result grants and counts, the lanes' free flags, the
batch ages and the lane reset travel through the same stages.

Each reset pin is caught by one flop with an asynchronous clear, and two plain flops
bring both of its edges into the clock domain. The internal reset therefore changes only at
clock edges. The core reset is then held for 64 cycles by a counter, so that the register
side's handshakes return to idle and all lanes are in reset before the spine leaves it.
It reaches the spine's port edges through a third rank. Its three flops (``reset_core``,
``reset_west`` and ``reset_east``) all take the held reset and change on the same
edge. The west and east copies are placed at their edges, where each gates that edge's ready and
valid outputs over a short net. With one copy for the whole strip, the gate on
``m_axi_arvalid`` was the spine's worst path at synthesis, with 1.0 ps of slack (run
synth-1).

Result path
~~~~~~~~~~~

Results stay in their lane until the spine asks for them. Each lane reports on
``res_count`` the beats that it can give and on ``res_pending`` whether its compare holds
rows that may still give results. The merge grants one lane a cycle on ``res_grant``, in
turn among the lanes that have beats, and the lane answers two cycles after the grant
reaches its pin.
Grants and beats are pipelined so that the answer of each lane reaches the merge's buffer
seven cycles after the grant. No two beats then meet at a stage in one cycle, and all
lanes share one 101-bit path east (two 50-bit records and a flag for the second).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Grant to the lane pin
     - In the lane
     - Beat to the buffer
     - Cycles
   * - ``u_lane0``, ``u_lane1``, ``u_lane4``, ``u_lane5``
     - Grant register, column 3 stage, column 1 and 2 stage
     - 2
     - Column 1 and 2 stage, column 3 stage
     - 7
   * - ``u_lane2``, ``u_lane6``
     - Grant register, column 3 stage, two hold registers
     - 2
     - Column 3 stage
     - 7
   * - ``u_lane3``, ``u_lane7``
     - Grant register, four hold registers
     - 2
     - None
     - 7

The hold registers are one bit wide and stand in for the bus stages that a nearer lane's
beat skips. The counts come east through the same stages as the beats, and the merge sees
each lane's count seven cycles late. It treats a lane as sure to have a beat while the
count exceeds the lane's grants still in flight. When no lane is sure, it grants a lane
that reported a beat or pending results. A lone lane is then granted in each cycle, and a
grant that finds it empty costs a cycle that no other lane could have used.

The buffer has nine entries, for the seven beats in flight, the beat that leaves in the
current cycle and the one granted in it. The merge grants only while fewer than nine
entries are reserved. Backpressure on the result stream therefore stops the grants, and
a beat in flight always finds room.

This scheme replaced a result queue of eight 130-bit beats per lane in the spine, which
made the spine 34,163 cells and 16,039 flops at synthesis (run synth-1) and whose
one-cycle select among eight queues missed timing by 128 ps after placement (run
top-place-1). With the pull scheme the spine synthesizes to 24,482 cells and 9,786
flops.

Lane
~~~~

Nothing in a lane depends on its place, which lets one database serve all eight places. Each lane port is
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
     - Buffers up to 16 results and answers each grant on ``res_*`` with a beat of two.

The merge holds each input run's current and next rows in registers. Its one-cycle
select-and-advance loop is then a 32-bit compare, a select and the next read address,
with no SRAM read inside it. After the last pass the sorted batch sits in one batch SRAM,
and the other SRAM takes the next batch's runs while this one is walked.

A returning node goes straight into the compare's node register when the compare is
ready, and into the node buffer otherwise. The compare reads the buffer only in a cycle
with no returning node, and takes buffered nodes in the order in which they arrived. The
single-port buffer then does not halve the node rate. A returning node can go ahead of
nodes that wait in the buffer, because strict arrival order let a stream of returns hold
up all buffered nodes (a leaf level of 246 nodes took 571 cycles that way, against 316
for 256 nodes now).

A level entry is written at most once per compare cycle, that is at most once per batch
row and parent. It holds the parent's child base, the row, and for each of the four
positions the child index, a start flag and a membership bit. A row whose queries all
continue the open child, with no child starting and not the node's last row, writes no
entry. The next entry then carries a gap flag and a half-row bit in bits 63 and 62, and
the walk extends the open child up to that entry's first position. The walk expands each
entry into child requests at one a cycle. A child that spans many rows is therefore requested
as soon as its end is known rather than after one entry per row has been read. A walk range
ends at the first record with key 0xFFFFFFFF, and an error response ends the walk of that
node's queries with an error result for each.

``COMPARE_WIDTH`` is 4. Trial synthesis gave 24,019 cells at width 4 and 20,431 at width
2, both with positive estimated slack (run synth-1). The lane keeps width 4, because width 2
would save only about 3,600 cells and halve the compare rate. At width 2 a level takes at most
128 compare cycles plus one per node fetched. With the fix for the root level and
the new result port, the lane synthesizes to 24,158 cells.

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

Three points were left to the implementation and are settled in the RTL as follows.

* Each lane starts with 8 request credits, and the arbiter holds an 8-entry request
  queue for each lane. The depth follows from the credit loop (see `Credits and FIFOs`_).
  Results need no credits, because the spine pulls them (see `Result path`_).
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
All branches down to the column buffers have the same cells and the same wire length, and
each column's buffer sits on its column, with the level-1 repeaters one row above the
strip's centre row. Matching by structure rather than by tuning at one corner keeps the taps
matched at both SS and FF. The tree is routed at the least width with three times the
spacing, and only slots of three M6 tracks in its corridor are opened, so that no other net
runs beside it. The spine tap is a buffer and a lane's pin sits at the end of a wire, which
leaves the spine taps 8.6 ps late at SS and 6.2 ps early at FF against their column's lanes,
the main part of the remaining spread.

The script ``flow/top/htree.tcl`` finds the clock pin, the lane clock pins and the
corridors in the database and builds the tree from them. Its settings follow from the
floorplan. The lane columns stand 186.192 µm apart (a lane of 174.528 µm and a channel of
11.664 µm), so the level-1 arms are one column pitch long and the level-2 arms half of it
(186.208 and 93.088 µm once snapped to the tracks).

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Layers
     - M6 and M7
     - The specification's layers for the tree. The trunk and the columns run north and
       south on M7, and the H runs on M6.
   * - Arm limit
     - 100 µm
     - Between the level-2 arm (93.1 µm) and the level-1 arm (186.2 µm). Only the level-1
       arms get a repeater at their middle, and each stage from the root down then drives
       about 93 µm of wire on each side.
   * - Repeater, branch and column buffers
     - BUFx16f
     - One cell for all matched stages, so that the twelve taps see the same cells and
       wire at each corner.
   * - Root buffer
     - BUFx24
     - Takes the edge from the 183 µm trunk that the chip's clock drives, the slowest edge
       in the tree, and drives both level-1 arms.
   * - Spine tap buffer
     - BUFx12f
     - Stands in for the wire from the column buffer out to the lane pins, so that a spine
       tree starts about where a lane tree starts.
   * - Symmetry limit
     - 0.5 µm
     - The largest difference allowed between the arms of one level, and between the
       clock pin and the root. Half a micrometre of M6 adds well under 1 ps, a small part
       of the 20 ps allowed between taps.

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

The FF figures take the PDK's buffer delays at FF as 0.57 of those at SS. A clock gate
adds 46 to 76 ps at SS, which must fit inside the 250 ps below its tap. Skew is the
spread of arrival at flops, which is how the sign-off command measures it. The SRAM clock
pins are early on purpose, and their lead is budgeted separately below.

SRAM early branch
~~~~~~~~~~~~~~~~~

Each lane's SRAM clock pins hang on an early branch of the lane tree, 50 to 60 ps at SS
ahead of the flops that drive them. The reason is hold at FF. An SRAM input needs 50 ps of
hold at all corners, while a flop's clock-to-output at FF is only 31 to 38 ps. With the 8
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

The routed lane has leads of 54 to 57 ps at SS and 30 to 37 ps at FF. These are estimates,
like all lane figures that rest on the SRAMs, because their Liberty is typical only.

Register clock and scan
~~~~~~~~~~~~~~~~~~~~~~~

``clk_reg`` (100 MHz, asynchronous to ``clk``) feeds only ``tsu_regs`` through an
ordinary tree. In scan shift both clocks run at 100 MHz, ``scan_en`` and ``test_mode``
are held at 1, and the clock gates pass the clock through their test enable.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane is 174.528 x 129.600 µm (see `Lane area`_). Its height is set by an aspect of
1.43 and its width by the 53% utilization. Routing uses M1 to M5.

Each of the two SRAM columns, at the west and east edges, holds two 64x256 macros, the
node buffer lowest next to the ``ret_`` pins and the batch SRAM above it. Their pin edges
face the middle, and the west column is mirrored. The two 256x64 level SRAMs sit at the
north edge between the columns, with their pin edges facing each other across a
12.96 µm channel. The compare sits between the node buffers, the merge between the batch
SRAMs and the walk in the channel between the level SRAMs. Macro rows start on a 2.16 µm
step so that the pins of all macros lie on M4 tracks, and each macro has a 2 µm halo.

The first lane stacked all three macros of a side in one column, 137.04 µm tall, which
made the lane nearly square. Moving the level SRAMs out of the columns leaves columns of
94.32 µm, and the lane can be as flat as the top's strip needs.

All 1,004 pins, the clock included, are on the south edge between the halos of the two
node buffers (x 35.79 to 143.91 µm), on M3 and M5 in turn and about 0.108 µm apart. No
pin is placed beside the macros, because they block M1 to M4 where they meet the edge. The pin
order follows the data flow from west to east. The low half of ``ret_data`` is next to
``u_lo``, then come the result, request and return control pins, the run control, scan
and clock pins near the middle, ``run_data``, and the high half of ``ret_data`` next to
``u_hi``.

The power grid has M1 and M2 rails, M4 straps every 8.64 µm and M5 straps every 4.32 µm.
The M5 straps run over the whole lane, SRAMs included, and reach the macros' supply pins.

Top outline
~~~~~~~~~~~

The top is 2:1 and holds four lane columns, the top row in R0 and the bottom row mirrored
(MX), so that the pins of all eight lanes face the spine strip between the rows. The lanes
sit flush with the west, east and north edges. The bottom row is raised by 1.08 µm so
that the mirrored lanes' tracks meet the top's.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (µm)
   * - Lane
     - 174.528 x 129.600
   * - Lane pitch, lane and channel
     - 186.192
   * - Channel between lanes
     - 11.664
   * - Block
     - 733.104 x 367.200
   * - Spine strip
     - 733.104 x 106.920
   * - Bus hop, two lane pitches
     - 372.384

The lane pitch is a multiple of 0.432 µm (431 steps), the common step of the site and of
the M1, M3 and M5 tracks, which leaves channels of 11.664 µm. All eight copies are then on
track.

The first top, built with the 157.248 x 142.560 µm lane, was 663.984 x 332.640 µm with a
strip of 46.44 µm. Its global route overflowed by 641,559 tracks, with 11.8% of the die
over capacity (run top-place-1). The flat lane and the leaner result path brought that
down to 352 tracks (see `Strip width and wires`_).

About 1,200 to 1,350 wires cross each column boundary (see `Strip width and wires`_). The
512-bit return bus runs east on M6 over the top lane row, and the run bus runs west on M6
over the bottom row, to leave the strip's tracks to the spine's local wiring. The return
band holds 600 free M6 tracks from the west edge to the middle of column 3, and the run
band 360 from the middle of column 1 to the east edge. The power stacks cross both bands
at every M8 strap (see `IR drop`_). Each pair of stack rows takes about 19 of the 81 M6
tracks in its 5.2 µm, so the bands reach 49.41 µm and 29.12 µm into their lanes instead
of 38.4 µm and 23.04 µm. The floorplan check counts the free tracks. The bands are kept
clear of the H-tree, and each bus drops on M7 to its register stage in the strip.

The read port's pins are on M4 and M6 along the west edge of the strip, and the query and
result streams on M4 and M6 along its east edge. ``clk``, ``clk_reg``, the resets,
``reg_*`` and the scan ports are on M3, M5 and M7 at the centre of the north edge (``clk``
on M7) and reach the spine down the channel between ``u_lane1`` and ``u_lane2``.

The top routes signals on M1 to M7. Its power straps on M8 and M9, with M7 straps over the
lanes, are stacked down to the lanes' M5 pins (see `IR drop`_).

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
     - Floorplan stage for the 53% (see `Lane area`_), floorplan check
   * - Routing layers
     - Lanes M1 to M5, top M1 to M7, M8 and M9 for power
     - Floorplan check, sign-off routing
   * - Static IR drop
     - 2% per rail, 0.5% in a lane and 1.5% at the top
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
       random latency and backpressure on all channels, in three rounds of seeds 1 to 3.
   * - ``+test=short``
     - Batches closed early by ``tlast``, single-beat batches, partial beats, reserved
       keys, duplicate tags and keys, BATCH_SIZE and HEIGHT writes out of range, and a
       commit with ENABLE 0 after 100 queries of a 256-query batch.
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
   * - ``+test=deal``
     - One-run batches with ``tlast`` on every beat while only one lane can read, so that
       the dealer meets a lane whose busy status has not yet returned. Each query must be
       answered once.
   * - ``+test=drain``
     - Core reset with 512 reads outstanding and a memory that returns one beat every
       three cycles with the data of each read, then a commit and a one-run batch at once.
   * - ``+test=pulse``
     - Core reset pulses of 1 ns swept over ten ``clk_reg`` cycles and placed just after a
       STATUS read. CONFIG_LOST must reach software and the core must stay disabled until
       a commit.
   * - ``+test=crosscheck``
     - Compares the testbench's reference search with the reference model on one set of
       trees and queries.

The RTL carries assertions on the node-return stage count of each lane, on the cycle in
which each granted result beat reaches the merge, and on the fill of the result buffers.
The testbench must
cover 90% of the RTL's lines and branches and catch the mutants that the sign-off command
plants. A scan shift simulation shifts a pattern through all 40 chains. The PDK's scan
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
* the IR drop of each level against its own share, 0.5% in a lane and 1.5% at the top, and
  the sum of the two against 2% (see `IR drop`_)
* that the reset pins reach only asynchronous clears and synchronizer inputs in the
  netlist

The sign-off command runs on the lane first and then on the top, with the limits kept in
``signoff/``. Each landing runs ``signoff run --only lock,design,bench`` (mutants from the
first landing whose testbench passes, coverage from RTL freeze on), the flow of both
levels through global placement with the floorplan check, an equivalence proof of the last
netlist against the RTL, and ``signoff run --early`` on each level. ``make signoff``
rebuilds both levels from a clean checkout to GDS outside CI and runs the command and the
scripts. A target that is not yet met stands in ``signoff/pending`` with its figure. The
design is signed off when one such run gives SIGNOFF PASS at both levels and the scripts
pass.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 118d3f8, the last commit that changed ``rtl/``. Coverage runs
in CI from then on. A later change to the function is made as an ECO. The frozen RTL and
scripts stay as they are, the change is a patch in ``eco/`` that the Makefile applies to a
copy, and a script works on the routed database under a separate sign-off configuration.

The measured outline at freeze, from 53% lane utilization (52.9% at the floorplan), is:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (µm)
     - Die area (µm²)
     - Core area (µm²)
   * - Lane ``tsu_lane``
     - 174.528 x 129.600
     - 22,618.8
     - 21,729.6
   * - Block ``tsu``
     - 733.104 x 367.200
     - 269,195.8
     - 269,195.8

The block has no core margin, since the lanes sit flush with its west, east and north
edges.

Release 1.2 ECO
~~~~~~~~~~~~~~~

Release 1.2 adds ERRORS (see the interface specification) as a functional ECO on the routed
top of release 1.1. The RTL change is ``eco/errors/rtl.patch`` and the bench change
``eco/errors/tb.patch``. ``make eco-source`` applies both to a copy in ``build/eco/errors/src``,
which the ECO's synthesis, proofs and sign-off configuration ``signoff/tsu_errors.toml`` read.
``rtl/`` and ``tb/`` stay the frozen design, so release 1.1 is still built from them.

The counter is 16 flops in the result merge on a free ``clk`` leaf, because the merge's output
register is clocked only while its buffer holds a beat, and a beat can be taken when the buffer
is empty. The records taken in a cycle are registered first (two flops), which keeps
``tready``, 500 ps late, out of the adder. The status copy grows from 18 to 34 bits, so the
count reaches ``tsu_regs`` with STATUS. A read returns it at address 0x0014. The frozen read mux
gives 0 there, so its cone is kept and the count is ORed into ``reg_rdata[15:0]`` while a read of
0x0014 loads them.

``make eco-errors`` makes the change on ``8_final.odb`` and writes ``9_errors``:

#. The changed RTL is synthesized against the same lane views. Registers keep their RTL
   names, so ``flow/scripts/eco_cones.py`` finds the 50 that the frozen netlist lacks and
   follows their cones back to frozen registers and ports. It writes 50 registers and 147
   gates.
#. ``flow/top/eco_errors.tcl`` adds them as scan flops and gates, and adds the nine gates of the
   0x0014 decode and 32 gates that merge the count into the read data.
#. Each new register is placed beside the frozen cells of its unit: the count beside the
   merge's output register, the copy's new bits beside its frozen bits. The gates settle
   between their connections, and the new cells alone are legalized.
#. Each unit's new registers of one clock get a leaf buffer of their own, a copy of the
   nearest ungated leaf of that clock on the same parent, and a run of their own in a chain of
   that clock. No frozen leaf takes a new sink, and no scan hop crosses between ``clk`` and
   ``clk_reg``.
#. The new and touched nets alone are repaired, with every frozen cell and net held, first on
   placement estimates and then once more on extracted wires with a 45 ps setup margin, and
   only the nets that this changes are routed again.

``make eq-errors`` proves ``9_errors.v`` equal to the changed RTL with ``scan_en`` at 0, and
``make check-eco-errors`` compares its wiring with ``8_final.def``. The lane is not touched:
``make lane-unchanged`` compares its routed DEF with the checksum of the release 1.1 hand-off
and its GDS with a release 1.1 lane GDS by a geometry XOR, since the GDS carries a time stamp.

Release 1.3 ECO
~~~~~~~~~~~~~~~

Release 1.3 makes the status copy drop the first handshake after a register reset (see
STATUS and ERRORS in the interface specification), as a functional ECO on the routed top of
release 1.2. The RTL change is ``eco/status/rtl.patch`` and the bench change
``eco/status/tb.patch``. ``make eco-source-status`` applies both release 1.2 patches and then
both of these to a copy in ``build/eco/status/src``, which the ECO's synthesis, proofs and
sign-off configuration ``signoff/tsu_status.toml`` read.

``tsu_cfg_sync`` takes a parameter ``DROP_FIRST`` that only ``u_status_sync`` sets. The flag is
one flop in the ``clk_reg`` domain, set by the register reset and cleared by the first
handshake that the receiving side takes, and while it is set the take does not load the
receiving registers. The commit copy is built without the flag, so its logic is unchanged.

In the routed release 1.2 top the 34 receiving registers load from two cones: the 18 frozen
bits from the frozen take-and-reset gate, and the 16 bits that release 1.2 added from a copy
of it. Each is an AO21 that ORs the take (request seen and acknowledge low) with the register
side's reset. Gating the take ahead of the reset term keeps the reset's clear whatever the
flag holds at power-up.

``make eco-status`` makes the change on ``9_errors.odb`` and writes ``10_status``:

#. The changed RTL is synthesized against the same lane views, and
   ``flow/scripts/eco_cones.py`` compares it with the routed release 1.2 netlist. It finds the
   flag as the one new register, writes its cone (seven gates), and lists the registers whose
   next state now reads it: the 34 receivers. A register whose support differs otherwise
   (one, ``batch_size_q[8]``, from which synthesis dropped a redundant input) is listed apart
   and left to the equivalence proof.
#. ``flow/top/eco_status.tcl`` adds the flag as a scan flop with its cone. A copied gate whose
   inputs are the same nets as a start cell's of the same function shares that cell (three do,
   the ``test_mode`` inverter, the reset AND and the request inverter), and each other input
   takes the nearest copy of its signal behind buffers or two inverters. Frozen nets that run
   far, such as the buffered ``test_mode``, which ran beside the clock trunk when it was
   routed again in a first round, then keep their wires.
#. The stage follows each listed receiver's data input back to the AO21 whose A inputs come
   from the request synchronizer and the acknowledge. It finds the two gates and checks that
   they load all 34 receivers. Each gets an AND2 with the flag's inverted output on the A
   input whose driver is nearer the receivers, placed beside that driver.
#. The new cells are placed beside the receivers, each on the nearest sites where M1, V1 and
   M2 are clear of the wires of the nets that stay.
#. The flag takes the nearest ``clk_reg`` leaf that clocks receivers, the scan enable copy
   that spans least with its pin, and a run of its own in a ``clk_reg`` chain.
#. The new and touched nets alone are repaired, with every frozen cell and net held.
#. The new and touched nets are routed with the wires of every other net near them held. The
   router moves neighbouring wires, fixed ones too, so for the run each such net becomes a
   special net with its wires copied as special wires. It gets its own wires back afterwards.

The stage adds seven cells and routes 14 nets (run release-1.3).

The steps that both ECO stages need are in ``flow/top/eco_steps.tcl``. The release 1.2 stage
calls them too and still gives its released DEF. ``make errors-unchanged`` checks that
``9_errors.def`` has the checksum of the release 1.2 hand-off. ``make eq-status`` proves
``10_status.v`` equal to the RTL with both patches, and ``make check-eco-status`` compares its
wiring with ``9_errors.def`` and fails on any net that kept its connections but not its wires.

Release 1.4 spares and VERSION
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 places spare cells in both levels and then makes the VERSION register (see the
register map of the interface specification) from the top's spares by a change of wires and
vias alone. The RTL change is ``eco/version/rtl.patch``, applied after the release 1.2 and 1.3
patches by ``make eco-source-version`` into ``build/eco/version/src``. Three stages make the
release, and each keeps every cell and every other net's wires of its start:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Result
     - Sign-off configuration
   * - ``make spares-lane``
     - ``tsu_lane`` ``8_final`` (release 1.1)
     - ``9_spares``, ``spares.gds``
     - ``signoff/tsu_lane_spares.toml``
   * - ``make spares-top``
     - ``tsu`` ``10_status`` (release 1.3)
     - ``11_spares``, ``spares.gds``
     - ``signoff/tsu_spares.toml``
   * - ``make eco-version``
     - ``11_spares``
     - ``12_version``, ``version.gds``
     - ``signoff/tsu_version.toml``

The stages up to ``10_status`` still build on release 1.1's lane and keep their released
checksums. ``11_spares`` and ``12_version`` place the spared lane in all eight places, with
the spared lane's own views (``make views-spares-lane``).

Spare mix
^^^^^^^^^

The mix follows the cell counts of each level's routed netlist. Without taps the lane has
31,327 cells and the top 55,126. Scan flops are the largest family (7,540 and 9,822), then
inverters (5,984 and 6,743), the AND-OR and OR-AND gates (about a quarter of the lane's
cells), buffers, and the hold cells that hold repair adds (HB1 alone is 4,125 cells of the lane
and 5,615 of the top). A change made in metal needs the two-input forms of these, and every
functional change so far also needed a clock-leaf buffer and hold cells to close (runs
eco-errors-1 and eco-status-1). Each regular group of 16 cells therefore holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Type
     - Use
   * - 2
     - ``SDFHx1``
     - a register, on a chain when used
   * - 1 each
     - ``NAND2x1``, ``NOR2x1``
     - any logic
   * - 2
     - ``INVx1``
     - polarity
   * - 1 each
     - ``AO21x1``, ``AO22x1``, ``OA22x2``
     - terms on an existing next state
   * - 1
     - ``XOR2x1``
     - compare or parity
   * - 1
     - ``BUFx2``
     - a long new net
   * - 1
     - the level's commonest clock-leaf buffer (``BUFx12f`` in the lane, ``BUFx8`` in the top)
     - the clock of a spare flop in use
   * - 2
     - ``HB1xp67``
     - the scan hop of a spare flop in use
   * - 1 each
     - ``TIEHIx1``, ``TIELOx1``
     - the group's own ties

The stage picks the leaf buffer type by counting, for each buffer type, the nets that it
drives onto flop clock pins (217 of 255 lane leaves are ``BUFx12f``, 613 of 768 top leaves
``BUFx8``). Every spare input is tied to its group's tie cells, clock pins included: the
NAND2, AO21, AO22, buffer, leaf and hold inputs high and the rest low. Outputs are left
open. Spares are named ``spare_gNN_kind_i`` and their tie nets ``spare_gNN_one`` and
``spare_gNN_zero``, so the scan and clock scripts can leave out unused spares by the prefix.

Groups, pitch and reach
^^^^^^^^^^^^^^^^^^^^^^^

The groups sit on a grid over the standard-cell rows, clear of the SRAM and lane keep-outs.
Each group goes to the free sites nearest its grid point where M1, V1 and M2 are clear of
other nets' wires with one track to spare, within 15 µm of the point, or 30 µm where M2 is
full. The fill stays in place, only the fill under the spares is removed, and the gaps
beside them are filled again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Regular groups and pitch
     - 35 groups, 24.5 by 24.5 µm
     - 33 groups, 66.5 by 33.2 µm
   * - Spare cells
     - 560 (1.8% of the lane's cells), 4,480 in the eight lanes
     - 582 (1.1% of the top's cells), 54 of them in the register-port groups
   * - Distance from a cell to its nearest group (median, 99%, worst)
     - 9.7, 17.0 and 20.6 µm
     - 22.3, 36.2 and 40.7 µm
   * - Fill cells removed under spares
     - 578
     - 442
   * - Tie nets routed
     - 70
     - 72

Two lane groups (``spare_g17`` and ``spare_g24``) found no clear sites within 15 µm and
spread to 30 µm. The figures are from the stage logs of run spares-1.

Three register-port groups (``spare_p00`` to ``spare_p02``) of 18 cells each sit at the
centroid of the 16 read-data registers of ``tsu_regs`` (333.3, 224.1 µm). Together they hold
15 NOR2, 9 NAND2, 3 INV, 18 AO21 and 3 BUF cells with their ties. VERSION takes 12 NOR2, 7
NAND2, 1 INV and 2 BUF cells for its decode and select and 16 AO21 cells for its terms. A later
value of VERSION changes only the tie connections of the AO21 cells.

Spares serve no function until used, so size, utilization, hold-buffer share and SLVT share
are given without them, with the figure that includes them beside (``make spares-scripts
SPARES_LANE_STAGE=9_spares SPARES_TOP_STAGE=11_spares``, run record-1.4):

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares
   * - Lane utilization
     - 58.5%
     - 58.8%
   * - Lane hold buffers, SLVT share
     - 7.20%, 1.20%
     - 7.17%, 1.18%
   * - Top hold buffers, SLVT share
     - 6.98%, 12.43%
     - 6.97%, 12.30%

Lane and top stages
^^^^^^^^^^^^^^^^^^^

``flow/lane/spares.tcl`` and ``flow/top/spares.tcl`` place the groups with the procedures of
``flow/common/spare_cells.tcl`` and route the tie nets with ``flow/common/held_routing.tcl``.
The router moves the wires of nets beside the ones it routes, and routes again any net whose
guide the incremental global route changed, so for the run every other net with a wire
becomes a special net with its wires copied as special wires, and gets its own wires back
afterwards. A first top run held only the nets near the spares and rewired 119 nets outside
that window. ``make check-spares-top`` and the lane's sign-off now find 0 rewired nets.

The spared lane keeps its pins, outline and timing arcs. ``make check-spares-views`` compares
its LEF with release 1.1's byte for byte and its timing models arc by arc. The 1,952 arcs and
4,512 tables are the same, and the tie wires' coupling to the nets beside them moves a delay
by at most 3.2 ps at SS (``req_slot[5]``), a pin load by at most 0.75 fF (``ret_data[89]``) and
a slew limit by 0.39 ps. The check fails beyond 5 ps or 1 fF, far inside the lane's boundary
margins, and the top is signed off on the spared lane's views. ``make check-spares-lane``
runs a GDS XOR against release 1.1 that allows differences only in the outlines of the added
and removed cells (grown by 10 nm, since gate and V0 shapes overhang a cell's outline at the
row edges) and in the tie nets' shapes. ``make check-spares-xor-self-test`` shows it failing
on M1, M2 and M3 when the tie wires are left out of the allowed boxes.

VERSION stage
^^^^^^^^^^^^^

``flow/top/version.tcl`` adds, removes, moves and resizes no cell, filler included. It
takes the unused spares of the register-port groups nearest the read-data registers:

#. The select is the full 16-bit decode of 0x0018 ANDed with the read-data registers' own
   load term: ``reg_req`` high with ``ack_q`` low, ``reg_write`` low, and the register reset
   released. Signals that must be 0 pair into NOR gates and those that must be 1 into NAND
   gates, and a NAND and NOR tree joins them (20 gates). Each signal is taken from its copy
   behind buffers whose driver is nearest the registers.
#. The register reset as the registers see it is ``steady_n`` of ``u_reg_reset`` or
   ``test_mode``, so the asserted term is the AND gate that joins the QN of ``steady_n`` with
   the inverted ``test_mode``. A first run took ``steady_n`` alone, and equivalence failed at
   ``reg_rdata[2]``, since in test mode the RTL loads while that select stayed 0.
#. Two BUFx2 copies of the select each drive eight terms.
#. Each of the 16 bits gets its own AO21: the select copy and a tie of the bit's value from
   the AO21's own group on the AND inputs, and the register's old next state on the OR input.
   The D net of each read-data register is opened and routed through its term.
#. The 38 new and 42 touched nets are routed with every other net's wires held.

``make check-eco-version`` finds 0 rewired nets, ``make check-version-base`` runs a GDS XOR of
the layers below M1 (GDS layers under 19) against ``11_spares`` and finds it clean, and
``make check-version-base-self-test`` shows the same XOR failing on the spare stage, which
added cells. ``make eq-version`` proves ``12_version.v`` equal to the RTL with all three
patches, and ``make eq-spares`` proves ``11_spares.v`` equal to the release 1.3 RTL.

A spare flop in use
^^^^^^^^^^^^^^^^^^^

``make spare-flop-case`` builds a copy of ``11_spares`` with one spine spare flop put into use
in metal, from the generator in ``tests/cases/spare_flop``, and ``make spare-flop-timing``
times the copy with the sign-off command in both modes. Nothing of the copy ships. The
generator finds the ungated ``clk`` leaf nearest a group's leaf buffer, drives that leaf buffer
from the leaf's parent net, clocks the spare flop from it, loads the spare with the next state
of the nearest flop on the leaf, and stitches it into that flop's chain ahead of its
successor, with the group's two hold cells in the hop to the successor. The scan enable is the
copied flop's own.

Batch window
~~~~~~~~~~~~

The dealer numbers batches with a 6-bit count in the order of their first beats, and
``tsu_node_arb`` puts lane i ahead of lane j when the 6-bit difference of their oldest
unfinished batches, ``age[j] - age[i]``, is below 32. That order is right only while every
unfinished batch lies within 32 numbers of the others. A slow read can hold one lane's oldest
batch while the other lanes finish any number of batches, so the spread needs a bound. Without
one, a spread of 32 to 63 puts the younger lane first, and three waiting lanes spread over
more than 32 numbers beat each other in a cycle, so that no request is granted again.

The dealer therefore offers a new batch only while the batch stays within 31 numbers of
every lane's oldest unfinished batch. ``eco/order/rtl.patch`` keeps three counts that stay
30, 31 and 32 numbers below the number of the next claim, compares each lane's oldest batch
with them and registers two window flags, one for each of the dealer's offers
(``deal_ready`` for the next claim and ``deal_ready_after`` for a claim right after another).
The offers that ``tsu_query_in`` sees are the offer registers ANDed with their flags. The
bound holds for these reasons:

* Every claim becomes the first run of one batch, in order, so the k-th claim after a core
  reset is dealt as batch k.
* A flag computed in one cycle admits a claim two cycles later. The flags for a claim in the
  same cycle are one number tighter, so the number that they admit is the one that the claim
  will have.
* Between the flag and the claim a lane's oldest batch can only finish, and the next batch of
  that lane is younger. A lane's head still counts in the cycle in which it finishes. A batch
  that is not yet in the dealer's queues was claimed a few cycles earlier and is younger than
  every batch in them.

No unfinished batch is then ever more than 32 numbers below the next claim, and two unfinished
batches differ by at most 31, which the arbiter's compare orders correctly. Because the
distance never exceeds 32, equality with the three counts finds distances of 30, 31 and 32,
with no subtraction in the path. The dealer's completion test, a 12-bit difference between a
lane's result count and a batch's running mark compared with 2,048, needs no window: a lane
holds at most four batches of 256 results, so the two differ by at most 1,024.

Eight lanes of four batches hold at most 32 unfinished batches, so while batches finish in the
order in which they were dealt, the window admits every claim that a free lane can take. It
closes only when a batch is held far behind the others. The bench's workload took 34,866 cycles
and used the read port 93% of the time both with and without the window (run order-1).

``make eco-order`` adds the window to ``12_version.odb`` and writes ``13_order``:

#. The changed RTL is synthesized against the same lane views, and
   ``flow/scripts/eco_cones.py`` compares it with the routed ``12_version`` netlist. It finds
   20 new registers (the three counts and the two flags) with 515 gates in their cones, and
   ``ready_q`` of ``tsu_query_in`` as the one register whose next state now reads them.
#. ``flow/top/eco_order.tcl`` adds the registers as scan flops with their cones. A copied gate
   whose inputs are those of a start cell of the same function shares that cell (31 do).
#. Each offer register's QN net carries the inverted offer. An OR2 of it and the flag's QN
   gives the inverted gated offer, and every load of the offer but the next flop's scan input
   moves to it.
#. The new cells are seeded at the mean of their connections, with the registers beside the
   offer registers, legalized and moved to the nearest sites where M1, V1 and M2 are clear of
   the wires of the nets that stay. A new leaf buffer, a copy of the offer registers' leaf
   buffer on the same parent, clocks the 20 registers, which join one ``clk`` chain as a run.
#. The new and touched nets are repaired with every frozen cell and net held, and routed with
   every other net's wires held. The result is extracted, the new cells are repaired once more
   with 45 ps of setup margin, and every new and touched net is routed again.

The stage adds 631 cells and routes 907 nets, and no frozen cell moves (run order-1).
``make check-eco-order`` compares its wiring with ``12_version.def`` and fails on any net that
kept its connections but not its wires, and ``make eq-order`` proves ``13_order.v`` equal to
the RTL with all four patches. The sign-off configuration is ``signoff/tsu_order.toml``.

Sizes and margins
-----------------

Lane area
~~~~~~~~~

The six macros cover 4 x 33.25 x 46.8 + 2 x 16.72 x 42.0 = 7,629 µm². The lane's cells
have come to 3,846 to 3,862 µm² at synthesis (24,019 to 24,158 cells), about 0.16 µm² a
cell, since a scan flop is 0.36 µm² and most gates are 0.06 to 0.1 µm². With 3,853 µm² of
cells at 53% utilization, cells and macros over the core, the core is
(7,629 + 3,853) / 0.53 = 21,664 µm².

At the aspect of 1.43 that core would be 123.1 µm tall, and the die 127.4 µm with 2.16 µm
margins. That lies midway between two 4.32 µm die steps. With 3,862 µm² of cells it rounds
up, which makes the lane 129.60 µm tall and its core 125.28 µm. The core is then
21,681 / 125.28 = 173.1 µm wide, and with 0.54 µm side margins on the 1.728 µm die step the
lane is 174.528 µm wide. Its core of 173.448 x 125.280 µm holds the synthesized cells and the
macros at 52.9%. A node buffer and a batch SRAM stack to 94.32 µm, and the level SRAMs
stand 42.0 µm tall against the north edge, and both fit the core with their halos. The pins
have 108.12 µm of the south edge between the node buffers' halos.

Note that the height lies at the edge of the rounding. A lane with less than about
3,860 µm² of cells rounds down to 125.28 µm, which gives a 179.712 x 125.280 µm lane and a
strip of 126.36 µm. Both outlines route, and the trials below were made at both.

The first lane, whose height was set by three macros in each column, was 157.248 x
142.560 µm at 53.2% on the same measure (run lane-place-1).

The 53% of the specification is measured as above, with the cells that synthesis gives
before the scan swap and the macros' outlines over the core. On that measure the lane is at
52.9%, and the target is met. The flow then adds area that the outline was not sized for,
so each later figure is above 53%. All of them are over the same core of 21,729.6 µm², with
the macros at 7,628.9 µm².

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells counted
     - Utilization
     - Source
   * - Floorplan, the sizing measure
     - 24,158 synthesized cells, 3,862.0 µm², before the scan swap, and the macros
     - 52.9%
     - Floorplan stage's log of the lane, release-1.1
   * - After the scan swap
     - The same cells with 7,540 scan flops, 4,411.6 µm², and the macros
     - 55.4%
     - Cell area in the log of the lane's initial placement, release-1.1
   * - Placed
     - 4,551.5 µm² of cells with 140 µm² of repair buffers, 2,476 taps and end caps of
       72.2 µm², and the macros
     - 56.4%
     - ``make check-floorplan-lane`` on the placed lane of release 1.1
   * - Routed
     - 5,006.1 µm² of cells with the clock tree and 360.3 µm² of hold buffers, the taps and
       the macros, without filler
     - 58.5%
     - ``make measure-lane`` on the routed lane of release 1.1, and run lane-route-1

The scan flops add 2.5 points, the taps 0.3, the repair buffers 0.6, and the clock tree and
hold buffers 2.1. The lane settings allow the placed and routed lane 6 points over the
target for these, and the floorplan check and ``make measure-lane`` fail a lane outside 52
to 59%. No project script prints the area after the scan swap or the taps' area. The first
is the cell area in the initial placement's log, and the second was counted from the placed
DEF of the same build.

Strip width and wires
~~~~~~~~~~~~~~~~~~~~~

The lanes sit flush with the west, east and north edges, and the block is 2:1. With lanes
of W x H and channels of c the block is 4W + 3c wide, and the strip is about
2W + 1.5c - 2H tall, adjusted by the bottom row's lift and the rounding to the 2.16 µm row
step. At 174.528 x 129.600 µm with 11.664 µm channels that is 106.92 µm. At a fixed lane
area, each micron taken off the lane's height widens it by 1.43 µm and adds about 4.9 µm
to the strip.

The first plan sized the strip for the wires that cross the column boundaries. The
spine's local wiring turned out to set it instead. In the 46.44 µm strip of the first top it
made up about 1.45 m of the 1.8 m of horizontal net span, and the global route overflowed
(run top-place-1). Trials in that run with lanes of other aspects cut the overflow to 0.3
to 2.1% of the die with strips of about 100 to 130 µm, and the aspect of 1.43 lies between
them.

.. list-table::
   :header-rows: 1

   * - Lane (µm)
     - Strip (µm)
     - Result path
     - Overflow (tracks)
     - Die over capacity
   * - 157.248 x 142.560
     - 46.44
     - Queue per lane
     - 641,559 to 1,284,113
     - 11.8 to 22.6%
   * - 179.712 x 125.280
     - 126.36
     - Queue per lane
     - 6,109
     - 0.6%
   * - 174.528 x 129.600
     - 106.92
     - Pulled
     - 352
     - 0.0%

The first row is run top-place-1 and a later placement of the same outline. The leaner
result path is the other half of the fix (see `Result path`_), and the 352 tracks were
measured with it even in the narrower strip that the rounding gave. The spine's 24,482
cells now cover about 4,200 µm², under 5% of the strip. Its storage is the request queues
(8 x 8 x 38 = 2,432 flops), the outstanding table (512), the result buffer (9 x 101 = 909)
and the bus stages.

The wires that cross a column boundary are counted in the table below, with one valid per
lane on the run and return buses and 39 wires per lane request. A lane's result beat
takes 101 wires and a valid to the stage where it joins the shared path, and its count
and pending flag take 5. The last column counts the request credits, the free flags, the
grants, the lane reset and the 56 bits of batch age that the dealer sends to the arbiter.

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
     - 214
     - 67
     - 1,336
     - 811
   * - Columns 1 and 2
     - 523
     - 298
     - 156
     - 125
     - 69
     - 1,171
     - 350
   * - Columns 2 and 3
     - 521
     - 300
     - 78
     - 339
     - 71
     - 1,309
     - 488

The return bus runs over the top lane row at every boundary. The run bus's band starts at
the middle of column 1, and between columns 0 and 1 it stays in the strip. The strip has
2,632 M4 tracks and 1,974 M6 tracks, 4,606 in all, and the busiest boundary leaves 811
wires in it (18%). Over the lane rows the return bus's band of 600 tracks takes 31% of the
1,957 M6 tracks of the top row, and the run bus's 360 tracks take 18% of the bottom row's.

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
   * - Lane south edge, 108.12 µm between the node buffers
     - 1,004
     - M3 and M5
     - 1,501 + 1,126 = 2,627
     - 38%
   * - Top west edge of the strip, 106.92 µm (read port)
     - 585
     - M4 and M6
     - 1,113 + 835 = 1,948
     - 30%
   * - Top east edge of the strip, 106.92 µm (query and result streams)
     - 437
     - M4 and M6
     - 1,113 + 835 = 1,948
     - 22%
   * - Top north edge over the 11.664 µm centre channel
     - 169
     - M3, M5 and M7
     - 162 + 121 + 91 = 374
     - 45%

The lane's pins alternate between M3 and M5, which puts 502 pins on the 1,126 M5 slots
(45%). The north edge over the centre channel is now the fullest. Its pins can also spread
along the edge over the lanes and drop on M7 if the channel is crowded.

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
register, two for the column stages, one for the arbiter queue, one for the AR register,
one for the handshake, the memory's latency, five for the return and about three for the
compare to take the node and free the slot. That is the memory's latency plus about 14
cycles. A lone lane that keeps the port busy needs one slot per cycle of round trip. The
64 slots therefore cover a memory of up to about 50 cycles. The workload run uses 48
cycles, which leaves two slots to spare.

Credits and FIFOs
~~~~~~~~~~~~~~~~~

A request credit goes around a loop of about eight cycles for a lane in column 3. The
request passes the lane's output register, the two column stages and the arbiter queue,
and the credit comes back through the two stages and the lane's input register before the
lane can spend it again. Eight credits let that lane issue a request each cycle. A queue
in the arbiter cannot hold more entries than its lane has credits, and each lane has eight.
The queues of the eight lanes take 2,432 flops.

Requests keep their credits because of the node round trip. Pulling them the way results
are pulled would add the seven cycles of a grant's flight to it, which makes about 69
cycles at a memory latency of 48, more than the 64 node-buffer slots cover.

Results are pulled and need no credits (see `Result path`_). The merge's nine-entry buffer
follows from the seven cycles of a grant's flight.

The lane's result buffer must keep ``res_*`` busy while the compare waits for room in it.
The compare adds up to four results a cycle, and a lane that is granted every cycle
drains two. The compare starts a row only when the buffer has room for its four results,
and the row arrives P + 1 cycles later, where P is the number of compare stages from the
row read to the buffer write. To keep from running dry in that time the buffer needs a
depth of 2(P + 1) + 4 results. The compare has P = 4, which gives 14 results, and the
buffer holds 16, or 8 beats. ``res_count`` therefore runs from 0 to 8. A deeper compare
needs a deeper buffer by the same rule.

Insertion budget
~~~~~~~~~~~~~~~~

About 300 ps from the clock pin to the taps and at most 250 ps below a tap add up to 550
ps at SS. The 5% late derate makes that 578 ps, inside the 595 ps limit with 17 ps to
spare. The largest total that fits with the derate is 595 / 1.05 = 567 ps. The H-tree and
the trees below the taps may together overrun their budgets by no more than 17 ps. A gated
spine sink would come to 596 to 626 ps if its clock gate's 46 to 76 ps were added on top
of the 250 ps instead of inside it.

The routed lane has an insertion delay of 238.0 ps at SS, 12 ps inside its 250 ps, and
143.9 ps at FF, with 16.8 ps of skew at SS and 15.2 ps at FF (run lane-route-1). It has no
DRC errors. Its figures are estimates where they rest on the SRAMs. The figures of the H-tree and the spine's trees are in the run
records from run top-cts-1 on.

Hold-buffer area
~~~~~~~~~~~~~~~~

The limit is 10% of cell area, about 385 µm² in a lane of 3,850 µm² of cells, or about
6,600 of the smallest hold buffers (0.058 µm²). A lane has 1,204 SRAM inputs (264 on each
64x256 macro and 74 on each 256x64 macro). Five buffers on each would come to 6,020
buffers, 351 to 439 µm² depending on the cell, which is about the whole allowance before
scan and before any spine-to-lane path. With the early branch the SRAM inputs need none,
and the allowance goes to flop-to-flop paths. Paths between the spine and a lane share
their clock only down to the column split or higher, which costs them up to about 25 ps of
OCV at FF. Most of them run 80 to 372 µm of wire, whose delay covers that. Hold buffers
are expected there only on the short hops between a column stage and the lanes of its
column.

In the routed lane the hold buffers take 7.2% of the cell area (run lane-route-1). That figure is an
estimate, because hold at the SRAM pins rests on their typical Liberty. The top's share
is in the run records from run top-cts-1 on.

IR drop
~~~~~~~

The drop inside a lane adds to the drop of the top's grid at the lane's M5 straps. The 2%
limit is therefore shared between the levels, 0.5% in a lane and 1.5% at the top. At 0.7 V
that is 3.5 mV and 10.5 mV. The top gets the larger share because its grid carries the
current of all eight lanes over the whole block, down from M8 and M9. A lane's six SRAMs
take 22 mW for the analysis (31 mA at 0.7 V), and the eight lanes 176 mW, before the
logic's power from the workload run.

The lane's drop, fed over its M5 pins, is 0.31% (run signoff-1).

The top's grid is sized from the current it carries. At 389.5 mW (run signoff-1) each rail
carries 556 mA at 0.7 V: 64.9 mA for each lane (45.45 mW in the lane's run) and 36.9 mA for
the spine's 25.8 mW. The block is taken to sit under the chip's bump array of
`integration notes <integration.rst>`_, 15 x 7 bumps at a 50 µm pitch, 53 of ``VDD`` and
52 of ``VSS``. A bump therefore carries 10.5 mA on average, and each bump of a rail serves
5,000 µm². The drop budget of 10.5 mV must cover the spread of each bump's current
through the straps under its pad and the way down to the lane pins and the spine's rows.

The check's resistances are 0.463 Ω a square on M5, 0.38 on M6 and 0.401 on M7 to M9, and
11.8 Ω a cut for V5, 8.2 for V6 and V7 and 6.3 for V8. The straps above M5 follow from
these:

.. list-table::
   :header-rows: 1

   * - Part
     - Choice
     - Reason
   * - M8 (east-west) and M9 (north-south)
     - 1.6 µm straps at a pitch of 5.2 µm for each pair of rails
     - The deck wants 1.0 µm between wide straps and allows at most 2.0 µm, which limits a rail
       to a third of a layer. At 31% each layer reads 1.30 Ω a square for a
       rail. The first-order spreading drop of one bump,
       I·R/(2π)·(ln(b/a) − ½) with b = 40 µm and a pad half-width a = 8 µm, is then
       2.4 mV in the interior, and each 16 µm pad lies over two or three straps of its rail
       on each layer.
   * - Stacks from M8 to the lane pins
     - One on each lane pin under each M8 strap of its rail, over the bus bands too, five
       rows of cuts
     - A lane gets 960 stacks a rail at the contracted landing points below, which carry
       0.068 mA on average and at most 0.54 mA. Five rows keep the M6 and M7 pads at
       0.51 µm, inside the deck's maximum of 0.64 µm. A 0.12 µm pin holds one column of at
       most five V5 cuts, 2.36 Ω, and the routed stack has five cuts on each of V5, V6 and
       V7, 5.64 Ω in all. That is 0.38 mV at the mean current and 3.0 mV at the largest.
   * - M7 over the lanes
     - Two straps of each rail, 0.544 µm (the widest in M7's width table), in each 4 µm gap
       between a lane's pin pairs
     - The outer bump rows stand 33.6 µm from the north and south edges, and the lane
       current at those edges flows north or south to them. At 25% of M7 a rail adds
       1.6 Ω a square beside M9's 1.30, 0.72 together. The straps stay 0.6 µm clear of the
       stacks' pads and 0.3 µm inside each lane, away from the bands' and the tree's M6
       and M7 tracks in the strip.
   * - Spine rows
     - M1 and M2 rails, M5 straps every 8.64 µm, stacks to every M8 strap
     - The M8 pitch of 5.2 µm also leaves at most 2.6 µm of M5 between a spine cell's rail
       and a stack.

The spreading estimate is first-order only. The solver gives the real figure, and it puts
the worst drop at the north and south edges of the lanes, beyond the outer bump rows. On
the routed top of run signoff-1, re-gridded in a scratch session and judged with each lane's
power spread over its stacks, ``VDD`` dropped 1.71% with M8 and M9 alone, 1.44% with one M7
strap of each rail a gap and 1.27% with two, and the spine's cells 1.0% (see run ir-2).
Built and routed, where each pad lies over three straps of its rail on each layer, the grid
without M7 straps read 1.04% on ``VDD`` and 1.28% on ``VSS`` (run ir-2), and the grid above
0.81% and 0.99% (run signoff-2), with the worst point at a spine clock buffer.

Release 1.0 kept every stack off the two bus bands. The first stack row then lay 39 to 42 µm
from the pin edge of the band lanes in the top row and 25 to 28 µm in the bottom row, and
the current that the node buffers and the compare draw there reached a stack only along the
0.12 µm M5 pins at 3.86 Ω/µm, because the lane's M4 straps and M1 and M2 rails run east to
west. No IR model of that release counted this M5, and the sign-off check read 2.254%
(``VDD``) and 2.306% (``VSS``). The stacks now cross the bands, and the points where they
land on the lane pins are the boundary between the two levels' shares.

Landing contract
^^^^^^^^^^^^^^^^

The top lands one stack on each lane pin of a rail under each M8 strap of that rail. In lane
coordinates, with the pin edge at y = 0, the points are:

.. list-table::
   :header-rows: 1

   * - Rail
     - Pins (x, µm)
     - Rows (y, µm)
     - Points
   * - ``VDD``
     - 2.892 + 4.32 i, i = 0 to 39
     - 6.34 + 5.2 k, k = 0 to 23
     - 960
   * - ``VSS``
     - 2.700 + 4.32 i, i = 0 to 39
     - 3.74 + 5.2 k, k = 0 to 23
     - 960

``flow/scripts/landing_points.py`` writes the full list into
``signoff/tsu_lane.landing.toml``, and the lane's sign-off IR check is fed at these points
and nowhere else, so the lane's share includes its pins' M5. The top's power stage places
its M8 straps so that their centres meet the rows in the top row of lanes. The mirrored row
meets the same rows because the strip is 106.92 µm high, and 106.92 + 2 x 6.34 = 119.6 µm
and 106.92 + 2 x 3.74 = 114.4 µm are whole M8 pitches. The floorplan check fails if any
lane lacks a stack on a contracted point.

The largest span of pin between two rows of a rail follows from the current near the pins.
The lane draws about 2 mA a rail in each 4.32 µm of its height, and the pins over the
centres of the SRAM columns (x near 15.9 and 158.4 µm) carry up to 9 mA each in the lane's
IR files. A pin fed at both ends of a span L with a load of j per micrometre drops
r·j·L²/8, with r = 3.86 Ω/µm. Along one pin, with no help from M4, the worst pin then drops
about 1.5 mV with rows every 5.2 µm, 2.9 mV every 7.8 µm and 5 mV every 10.4 µm. The lane's
share is 3.5 mV, and its grid below the pins already takes 2.1 mV (0.305% with ideal pins),
which leaves about 1.4 mV for the pins' M5 and a span of about 5 µm. The rows of a rail
therefore take the full M8 pitch of 5.2 µm over the whole lane, the bus bands included.

Figures
^^^^^^^

Each level is judged at the landing points. The lane's sign-off check feeds its pins there.
``make ir-spread`` solves the top's grid with the sign-off check's solver, bumps,
resistances and cell power, and draws at each landing the current that the lane's own run
puts through it (``flow/scripts/landing_currents.py`` sums it from the lane's current
file), scaled to the lane power of the top's run. It fails when a contracted landing has
no stack. ``make ir-share`` then judges each rail three times, the lane's figure against
0.5%, the top's against 1.5% and their sum against 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``VDD``
     - ``VSS``
     - Run
   * - Lane, sign-off check fed at the landing points (share 0.5%)
     - 0.322%
     - 0.312%
     - ir-4, release-1.1
   * - Top, ``make ir-spread`` with the lane's landing currents (share 1.5%)
     - 1.285%
     - 1.167%
     - ir-4, release-1.1
   * - Sum (2%)
     - 1.607%
     - 1.479%
     - ir-4, release-1.1
   * - Top, sign-off check (1.5%)
     - 2.093%
     - 2.173%
     - release-1.1

The sign-off check at the top models a hardened block as one node, tied to the middle of
each of the block's pins. A lane's pins are its full-length M5 straps, 40 of each rail, so
the check draws the lane's 45.45 mW at mid-height (y = 64.8 µm) and counts the straps' M5
between that point and the stacks, which is part of the lane's share. The two stack rows of
each rail beside the middle then carry about 50.5 of the lane's 65.7 mA, 0.83 mA a stack in
the nearer row, where the lane's own run puts 0.068 mA on average and 0.54 mA at most through
a landing. The check therefore reads high, 2.093% and 2.173% in run release-1.1.

Pins cut down to the 960 landing pads of a rail would not give the top's share either. The
check would tie all of them into one node, which settles at an average of their drops
weighted by each pad's conductance. That figure is low, and a weak patch of the top's grid
over one lane would barely move it. This form follows from the check's model and was not
run. Neither form of the model measures the top's share, so the pads are not made pins. The
lane's pins stay the full-length straps, and the floorplan check holds every placement to
the contracted points.

A figure of the sign-off check is taken as a fault of the check only where, measured at the
landing points, the lane stays within 0.5%, the top within 1.5% and their sum within 2%, on
each rail. A sum under 2% with one share over its limit does not qualify. In run release-1.1
the lane and the top give 0.322% + 1.285% = 1.607% on ``VDD`` and 0.312% + 1.167% = 1.479% on
``VSS``, and ``make ir-share`` passes each share and each sum. The check's two items therefore
stand in ``signoff/pending`` with reasons that start with 'tool:', and the top's drop is judged
by ``make ir-spread`` and ``make ir-share``. The worst landings in ``make ir-spread`` lie at
the far edge of the lanes, where the outer bump rows are 33.6 µm away. The lane figures with
ideal pins
were 0.305% and 0.283%, so the pins' M5 between rows costs 0.1 to 0.2 mV. M4 and the
SRAMs' supply bars share the current between pins, which the estimate above leaves out.

Lane port budgets
~~~~~~~~~~~~~~~~~

Each lane port is registered next to its pin, and the spine register at the other end is
at most one bus hop away. The budgets below count from the mean clock arrival at the
lane's registers, and the lane's constraints apply them to all functional ports in both
modes. The hop is modelled as M5 with two BUFx4 repeaters, which takes 218 ps for 330 µm
at SS and about 245 ps for the 372 µm hop of the current outline. The spine flop's clock-to-output is
56 ps at SS and 29 ps at FF, its setup 23 ps at SS and its hold 9 ps at FF.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - Input maximum
     - 400 ps
     - 56 + 250 ps is 321 ps with the 5% derate, and 50 ps of clock offset makes about
       370 ps.
   * - Output maximum
     - 400 ps
     - 250 ps of hop with the derate and 23 ps of setup, with 50 ps of clock offset, is
       about 335 ps.
   * - Input minimum
     - 5 ps
     - The spine flop's 29 ps at FF, 27.6 ps with the early derate, leaves about 22 ps for
       a spine clock that is early.
   * - Output minimum
     - -30 ps
     - The lane's outputs hold for 30 ps after its clock, which covers the spine
       register's 9 ps of hold and about 21 ps for a spine clock that is late.
   * - Scan pins in scan shift
     - 3,000 ps
     - The chains reach the top's scan pins with no register on the way, in a 10 ns
       cycle.

Flat timing across both levels checks these budgets with the real clock arrivals.

The block's own ports reach spine registers only, and their budgets count from the mean
clock arrival over the top's own registers. Sign-off takes that mean because it sees each
lane through its Liberty. Flat timing, which has the lanes' registers too, replaces the
constraints' reference with the top register nearest the same mean, so both give one
reference, and the flow repairs input hold against the constraints alone. With the lanes'
registers in the mean, the reference lay about 30 ps earlier, and release 1.0 repaired
input hold 40 ps beyond the constraints to cover it, which put five hold cells (308 ps at
SS) on the path from ``s_axis_query_tkeep[31]``.
