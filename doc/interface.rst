Oleaster-TSU interface
======================

Oleaster-TSU answers batches of B+tree lookups. You send queries (a 32-bit key and a
16-bit tag) on the query stream, four per cycle. The unit sorts them, deals each batch
to one of eight search lanes, walks the tree that you hold in memory through its AXI4
read port, and returns one tagged result per query on the result stream, two
per cycle. Configuration and status are on a request and acknowledge register port with
a separate clock.

The ports and registers of the top level ``tsu`` and of the lane partition ``tsu_lane``
are specified below. The order of results is free. Wherever
else two requests can meet, the outcome is given below or the order is stated to be free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. All ports except ``reg_*`` are sampled and driven on its
       rising edge.
   * - ``clk_reg``
     - in
     - Register clock, 100 MHz, asynchronous to ``clk``. The ``reg_*`` port is sampled
       and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous. A low pulse of 1 ns or longer resets the
       core. Both edges are synchronized to ``clk`` inside the unit.
   * - ``rst_reg_n``
     - in
     - Register reset, active low, asynchronous. A low pulse of 1 ns or longer resets
       the register side. Both edges are synchronized to ``clk_reg`` inside the unit.
   * - ``scan_en``
     - in
     - Scan shift enable. Hold at 0 in functional operation.
   * - ``test_mode``
     - in
     - Holds both internal resets inactive during scan shift. Hold at 0 in functional
       operation.
   * - ``scan_in[39:0]``
     - in
     - Scan chain inputs. Chains 0 to 31 are in the lanes (lane n holds chains 4n to
       4n+3), chains 32 to 39 are in the spine.
   * - ``scan_out[39:0]``
     - out
     - Scan chain outputs, numbered as ``scan_in``.

Each domain has an internal reset that changes only at that domain's rising clock edges,
and each ready, valid and acknowledge output is gated by it. No transfer completes while
a domain's internal reset is asserted. Transfers in the cycles between the fall of the pin
and the assertion of the internal reset complete as normal, and what they carried is then
dropped by the reset. At power-on the state of the unit is unknown until the internal
resets are asserted. Its outputs are therefore undefined up to that edge, and the other
side must ignore all transfers before it. In the first cycle after an internal reset is released
the port behaves as described for normal operation, with the exceptions given under
`Reset behavior`_.

The timing of both internal resets is given below, with edge 1 the first rising edge of
the domain's clock after the pin falls, and edge R the first rising edge at which the
pin is sampled high again. Each internal reset changes just after the edge that the table
gives. A transfer therefore still completes at the edge of the assertion, and the first transfer
after the reset can complete at the edge after the release.

.. list-table::
   :header-rows: 1

   * - Domain
     - Internal reset asserted at
     - Internal reset released at
     - Edges with no transfer
   * - Core (``clk``)
     - Edge 3
     - Edge R + 67
     - 4 to R + 67
   * - Register side (``clk_reg``)
     - Edge 2
     - Edge R + 2
     - 3 to R + 2

The core reset is held for 64 cycles after its synchronized release. This lets the
register side's handshakes return to idle, and puts all lanes in reset before the spine
leaves it. It requires ``clk_reg`` to run at no less than one twentieth of the frequency
of ``clk``.

Data formats
------------

Query record (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [31:0]
     - key
     - Search key. The value 0xFFFFFFFF is reserved.
   * - [47:32]
     - tag
     - Returned unchanged with the result.
   * - [48]
     - valid
     - 1 for a query. A record with valid 0 is a pad and gives no result.
   * - [63:49]
     - (zero)
     - Ignored.

Result record (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [31:0]
     - value
     - Value of the matching leaf pair. 0 when found is 0.
   * - [47:32]
     - tag
     - Tag of the query.
   * - [48]
     - found
     - 1 when the leaf holds the query's key.
   * - [49]
     - error
     - 1 when a node on the query's path came back with an error response. Found and
       value are then 0.
   * - [63:50]
     - (zero)
     - Always 0.

Tree nodes are 64 bytes at 64-byte aligned addresses. A node is named by its 32-bit node
index, and its byte address is the index times 64. The node is the whole 512-bit read
data beat, bit 0 being bit 0 of byte 0.

.. list-table::
   :header-rows: 1

   * - Node
     - Bits
     - Field
   * - inner
     - [32i+31:32i], i = 0 to 14
     - key i, ascending. Unused keys are 0xFFFFFFFF.
   * - inner
     - [511:480]
     - child base: node index of child 0
   * - leaf
     - [64j+31:64j], j = 0 to 7
     - key j. Unused pairs hold key 0xFFFFFFFF.
   * - leaf
     - [64j+63:64j+32], j = 0 to 7
     - value j

The root is at level 1 and the leaves are at level HEIGHT, and with HEIGHT 1 the root is
a leaf. All nodes above level HEIGHT are inner nodes.

At an inner node a query goes to child c, the number of keys i for which key i is less
than or equal to the query's key (0 to 15), at node index child base + c, wrapping
modulo 2^32.

At a leaf the query is found when some pair's key equals the query's key. Where several
pairs match, the value of the lowest j is returned.

A query with key 0xFFFFFFFF is not walked. It gets a result with found 0, error 0 and
value 0, and causes no read.

Query stream (``s_axis_query_*``)
---------------------------------

AXI4-Stream slave, 256 bits, four query records per beat. A beat is taken in a cycle in
which ``tvalid`` and ``tready`` are both 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``s_axis_query_tvalid``
     - in
     - Beat valid.
   * - ``s_axis_query_tready``
     - out
     - The unit takes the beat.
   * - ``s_axis_query_tdata[255:0]``
     - in
     - Record r (0 to 3) at bits [64r+63:64r].
   * - ``s_axis_query_tkeep[31:0]``
     - in
     - Byte enables. Record r is present when all of bits [8r+7:8r] are 1. Any other
       pattern in a group marks the record absent.
   * - ``s_axis_query_tlast``
     - in
     - Closes the current batch after this beat.

An absent record, and a record with valid 0, are replaced by a pad (key 0xFFFFFFFF,
valid 0), which sorts last and gives no result. A beat with no present record still
counts as a beat of the batch.

A batch is BATCH_SIZE / 4 beats, or fewer when ``tlast`` closes it. The beat after the
last beat of a batch starts a new batch. A batch takes the root, height and batch size
of the configuration in force when its first beat is taken.

``tready`` is 0 while the core is in reset, while no lane can take another batch, and
while ENABLE is 0 in the core. Batches are numbered in the order of their first beats. At a
batch boundary ``tready`` is also 0 while a batch numbered 32 or more below the one that
would start still has results that have not left its lane. The pause ends a few cycles after
those results have left the lane, which can be before they are given on the result stream.
It keeps every unfinished batch within 32 numbers of the others, which the read port's order
between lanes needs. The unit may hold ``tready`` at 0 for other cycles (full pipeline
stages). Queries of one batch are answered by one lane. Which lane takes a batch
is free.

ENABLE reaches the core only with a commit. When a commit with ENABLE 0 is applied in the
middle of a batch, a beat taken at the ``clk`` edge at which the core applies it is the
last one taken, and the open batch is closed as if that beat had carried ``tlast``. That
edge comes before COMMIT reads 0 again. STATUS.BUSY clears once the results have left,
because all queries taken are answered. Beats that the source holds
on the port stay there until ENABLE is 1 again, and then start a new batch.

Result stream (``m_axis_result_*``)
-----------------------------------

AXI4-Stream master, 128 bits, two result records per beat.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``m_axis_result_tvalid``
     - out
     - Beat valid. Once asserted, the beat is held until it is taken.
   * - ``m_axis_result_tready``
     - in
     - The receiver takes the beat.
   * - ``m_axis_result_tdata[127:0]``
     - out
     - Record 0 at [63:0], record 1 at [127:64].
   * - ``m_axis_result_tkeep[15:0]``
     - out
     - 0x00FF for a beat with record 0 only, 0xFFFF for two records. A single result is
       always in record 0.

Each query record that is present, has valid 1 and is taken by the unit gets one result
and no more. Results of one batch, and of different batches, come in any order, and two
records of one beat can be of different batches. Two queries with the same tag, or with
the same key, each get a separate result.

Read port (``m_axi_*``)
-----------------------

AXI4 read-only master, 512-bit data, one beat per read.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``m_axi_arvalid``
     - out
     - Read request valid. Held until taken.
   * - ``m_axi_arready``
     - in
     - The memory takes the request.
   * - ``m_axi_araddr[37:0]``
     - out
     - Byte address, node index times 64.
   * - ``m_axi_arid[8:0]``
     - out
     - {lane[2:0], slot[5:0]}
   * - ``m_axi_arlen[7:0]``
     - out
     - Always 0 (one beat).
   * - ``m_axi_arsize[2:0]``
     - out
     - Always 6 (64 bytes).
   * - ``m_axi_rvalid``
     - in
     - Read data valid.
   * - ``m_axi_rready``
     - out
     - 1 in all cycles outside reset.
   * - ``m_axi_rdata[511:0]``
     - in
     - The node.
   * - ``m_axi_rid[8:0]``
     - in
     - ID of the request.
   * - ``m_axi_rresp[1:0]``
     - in
     - Any value but 0 (OKAY) is an error response.

Each read is one beat, and there is no ``rlast``. The memory may return reads in any order,
and may hold ``arready`` low for any time. While reads issued before a core reset of the
unit are outstanding, the memory must not leave 1,024 cycles or more without a read-data
beat. This rule lets the unit see, after a core reset, that all reads issued before it
have returned. No two outstanding reads share an ID. Two
lanes can read the same node, each with a separate request. The order in which lanes are
granted the read port is free, with one rule: among lanes that have a request waiting,
the lane whose oldest unfinished batch was dealt first is granted first, and no lane
starves.

A read-data beat whose ID is not outstanding is a stray beat. It is dropped, counted in
STATUS.STRAY and causes nothing else. An error response ends the walk of all queries
whose path reaches that node. Each of them gets a result with error 1.

The node in a read-data beat is written into its lane's node buffer, or taken by its
compare, at most five ``clk`` cycles after the beat is on the pins (the beat is on the
pins in cycle 0 and captured at edge 1, and the write is at edge 5 at the latest).

Register port (``reg_*``)
-------------------------

A four-phase request and acknowledge port on ``clk_reg``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``reg_req``
     - in
     - Access request.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[15:0]``
     - in
     - Byte address of the register.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Access done.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is 1 after a read.

You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and hold
them until ``reg_ack`` rises. The unit performs the access and raises ``reg_ack`` within
four ``clk_reg`` cycles. You then lower ``reg_req``, and the unit lowers ``reg_ack`` in the
next cycle at the latest. A new request may start once ``reg_ack`` is 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Description
   * - 0x0000
     - CONTROL
     - [0] ENABLE
     - rw
     - 0
     - Accept new batches.
   * - 0x0000
     - CONTROL
     - [1] COMMIT
     - w1, r
     - 0
     - Write 1 to send ENABLE, ROOT, HEIGHT and BATCH_SIZE to the core together. Reads
       1 until the handshake with the core has finished, and 0 again within eight
       ``clk_reg`` cycles of the write. For a write while the core is in reset, the eight
       cycles count from the core's release at edge R + 67 of ``clk``.
   * - 0x0004
     - ROOT
     - [31:0]
     - rw
     - 0
     - Node index of the root.
   * - 0x0008
     - HEIGHT
     - [3:0]
     - rw
     - 1
     - Levels, 1 to 8.
   * - 0x000C
     - BATCH_SIZE
     - [8:0]
     - rw
     - 256
     - Queries per batch, 4 to 256 in steps of 4.
   * - 0x0010
     - STATUS
     - [0] BUSY
     - r
     - 0
     - A batch is in the core, counted from its first beat until it has given all its
       results. A batch without valid records therefore sets BUSY only while its beats are
       taken and dealt.
   * - 0x0010
     - STATUS
     - [1] CONFIG_LOST
     - r
     - 0
     - The core was reset after the last commit. Cleared when a commit is taken,
       including a commit that is applied as the reset ends.
   * - 0x0010
     - STATUS
     - [31:16] STRAY
     - r
     - 0
     - Stray read-data beats, saturating at 0xFFFF. Cleared by a core reset.
   * - 0x0014
     - ERRORS
     - [15:0] COUNT
     - r
     - 0
     - Result records sent with error 1, saturating at 0xFFFF. Cleared by a core reset.
   * - 0x0018
     - VERSION
     - [7:0] MINOR
     - r
     - 0x04
     - Minor release number.
   * - 0x0018
     - VERSION
     - [15:8] MAJOR
     - r
     - 0x01
     - Major release number.

Unused bits read 0. A read of any other address returns 0, and a write to it is ignored.
Writes to STATUS, ERRORS and VERSION are ignored.

Values are stored as follows, with the limits applied to the whole 32-bit write data. A
HEIGHT write of 0 stores 1 and a write above 8 stores 8, so a write of 0x13 stores 8. A
BATCH_SIZE write stores the value with bits [1:0] cleared, then raised to 4 if smaller and
lowered to 256 if larger. For example, a write of 6 stores 4, and a write of 300 or of 0x204
stores 256.
A read returns the stored value.

A write to CONTROL stores ENABLE. When it also has bit 1 set and COMMIT reads 0, it
starts a commit with the ENABLE just written and the stored ROOT, HEIGHT and BATCH_SIZE.
While COMMIT reads 1, a write with bit 1 set stores ENABLE and starts no new commit, and
writes to ROOT, HEIGHT and BATCH_SIZE are stored for the next commit and do not change
the one in progress. The core applies a commit whole, from the next batch whose first
beat it takes. Batches already taken keep the configuration they started with. A commit
with ENABLE 0 also closes an open batch, as given for the query stream.

ERRORS.COUNT counts the records that carry error 1 on the result stream. A beat's records
are counted in the cycle in which the beat is taken (``tvalid`` and ``tready`` both 1), so
the count can rise by 0, 1 or 2 in a cycle, and record 1 counts only in a beat with two
records. The count stops at 0xFFFF. ERRORS is present from release 1.2. In release 1.1 the
address reads 0 like any other unused address.

VERSION holds the release of the unit, 0x0104 for release 1.4, with bits [31:16] at 0. It is
a constant of the register side. Every read that the port accepts returns it, the first read
after either reset included, and a core reset does not change it. A read request held across
a register reset is served after the release and returns 0x0104. VERSION is present from
release 1.4. Releases 1.0 to 1.3 return 0 at 0x0018, like any other unused address.

Outside the read's acknowledge, ``reg_rdata`` keeps the data of the last read until the next
read is performed. A write leaves it unchanged, a write to 0x0018 included. A register reset
clears it to 0, and it stays 0 until the first read after the release.

STATUS and ERRORS are copied from the core together and continuously, over the same kind of
handshake. A read therefore returns a value at most about ten ``clk_reg`` cycles old. There
are two exceptions, which hold for both registers:

* After a register reset both read 0 until a copy taken after the reset arrives. The first
  handshake after the reset is acknowledged without loading its word, because that word can
  have been taken in the core before or during the reset. The second handshake loads a word
  taken after the reset. The count in the core is kept, so a read can return N, then 0, then
  N or more.
* During a core reset the core starts no copy, so a read returns the last copy taken before
  the reset. A handshake that the core began before the reset can still complete during it,
  and its word is then that last copy. The first copy after the reset has STRAY and COUNT
  at 0. It is loaded, unless it is the first handshake after a register reset.

The register side drops the word of the first handshake that it acknowledges after its
internal reset is released, and loads every later word. The new copy after a register reset is
loaded at the ninth ``clk_reg`` edge after the later of these two points:

* edge R + 2 of ``clk_reg``, with R taken from the register reset, at which the register
  side's internal reset is released;
* edge R + 68 of ``clk``, with R taken from the core reset, the first edge after the core's
  internal reset is released, at which the core starts its first handshake. This point counts
  when the core reset ends after the register reset has begun and begins before about edge
  R + 9 of ``clk_reg``, at which the register side samples the request of its second
  handshake.

After a register reset alone the load is at edge R + 11 of ``clk_reg``. After a core reset
alone nothing is dropped, and the first copy is loaded at the third ``clk_reg`` edge after
edge R + 68 of ``clk``. Power-on counts as both resets. When both pins rise
together, the core's point is the later one, and the load is at the ninth ``clk_reg`` edge
after it. When a core reset begins after the register side's release and before about edge
R + 9 of ``clk_reg``, the load is at the ninth ``clk_reg`` edge after the core's point at the
latest. It comes earlier, at the third ``clk_reg`` edge after the core's point, if the
register side acknowledged the dropped handshake before the core reset cleared its request.
Whether it did depends on the phase of the two clocks. When the core reset begins after
about edge R + 9 and before edge R + 11, the second handshake completes during the core
reset. Its word, taken before the core reset, is loaded at edge R + 11, and reads return it
(for example STATUS 0x002A0000, with CONFIG_LOST at 0) until the first copy after the core's
point is loaded, at the third ``clk_reg`` edge after edge R + 68 of ``clk``. No word taken in
the core before a reset is loaded after that reset's release.

A read whose ``reg_ack`` rises at the load edge or before returns 0, and a read whose
``reg_ack`` rises at a later edge returns the new copy. The edge count assumes that the core
answers each step of the handshake within one ``clk_reg`` cycle, as it does at the clock
frequencies of the specification. The ``clk_reg`` edges after edge R + 68 of ``clk`` are
counted from the first ``clk_reg`` edge later than it. Where a ``clk_reg`` edge coincides
with edge R + 68 of ``clk``, the load can come one ``clk_reg`` edge earlier than counted,
because that coinciding edge may already see the core's request, and a read whose
``reg_ack`` rises at the counted load edge can then already return the new copy. This bound
holds from release 1.3. In releases 1.0 to 1.2 the first handshake after a register reset was
loaded, so the first copy could be as old as the reset.

Reset behavior
--------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - All batches, requests and results in the core are dropped. The core returns to its
       reset configuration (ENABLE 0, ROOT 0, HEIGHT 1, BATCH_SIZE 256) and sets
       CONFIG_LOST. STRAY and ERRORS.COUNT are cleared. The register values are kept, and you must write COMMIT
       again. After the release the unit issues no read and drops all read-data beats
       without counting them, until 1,024 cycles in a row have passed without a read-data
       beat, because reads issued before the reset can still return. The first read
       address can be taken at the 1,025th edge after the release or after the last
       beat dropped, whichever is later. A memory that keeps sending beats therefore holds
       the unit idle. A commit in progress across the reset is applied when the reset ends,
       unless the core took it before the reset, in which case it is lost with the rest of the
       core's configuration and CONFIG_LOST stays 1. To tell the two apart, read STATUS ten
       ``clk_reg`` cycles or more after the later of two points: COMMIT reading 0, and edge
       R + 68 of ``clk``, the first edge after the core's internal reset is released.
       CONFIG_LOST then reads 0 if the commit was applied and 1 if it was lost. An earlier
       read can return a copy that the core took before the reset or before it applied the
       commit.
   * - ``rst_reg_n`` alone
     - Registers return to their reset values and a commit in progress is abandoned. It
       is either applied whole or not at all. The core goes on with its last
       configuration and all batches in flight complete. STRAY and ERRORS.COUNT are kept in
       the core. STATUS and ERRORS read 0 until the second copy after the release, at
       edge R + 11 of ``clk_reg``.
   * - both
     - Both of the above. CONFIG_LOST is set. STATUS and ERRORS read 0 until the second
       copy after the core's release, at the ninth ``clk_reg`` edge after edge R + 68 of
       ``clk`` when both pins rise together.

During a core reset ``s_axis_query_tready``, ``m_axis_result_tvalid``, ``m_axi_arvalid`` and
``m_axi_rready`` are 0. During a register reset ``reg_ack`` is 0 and requests are ignored.
A request held across the release is served after it. In the first cycle after the core
reset is released, a read-data beat is taken and dropped, and ``tvalid`` and ``arvalid``
are 0. ``tready`` stays 0 until a commit with ENABLE 1 has been applied, and for at most
16 cycles after the release while the lanes leave reset.

In scan shift (``test_mode`` 1) neither reset reaches the registers.

Lane partition ``tsu_lane``
---------------------------

The eight lanes are instances of one hardened partition. A lane's ports are its only
connection to the spine. Each input is captured by a register next to its pin, and
each output comes from a register. ``rst_n`` is a synchronous, active-low reset driven
by a spine register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock.
   * - ``rst_n``
     - in
     - Synchronous reset, active low. It must stay low for at least two cycles. The spine
       holds it low for 64 cycles or more.
   * - ``run_valid``
     - in
     - A run of four sorted records for this lane.
   * - ``run_data[255:0]``
     - in
     - The run, record r at [64r+63:64r], keys ascending, pads last.
   * - ``run_first``
     - in
     - First run of a batch. ``run_root`` and ``run_height`` are valid with it.
   * - ``run_last``
     - in
     - Last run of a batch (may be the first too).
   * - ``run_root[31:0]``
     - in
     - Root node index of the batch.
   * - ``run_height[3:0]``
     - in
     - Tree height of the batch, 1 to 8.
   * - ``run_free``
     - out
     - The lane can take a whole batch of up to 64 runs, one per cycle, starting now.
   * - ``req_valid``
     - out
     - A node request.
   * - ``req_node[31:0]``
     - out
     - Node index.
   * - ``req_slot[5:0]``
     - out
     - Node-buffer slot that the node will fill.
   * - ``req_credit``
     - in
     - Returns one request credit.
   * - ``ret_valid``
     - in
     - A node for this lane.
   * - ``ret_slot[5:0]``
     - in
     - Its slot.
   * - ``ret_error``
     - in
     - The read had an error response.
   * - ``ret_data[511:0]``
     - in
     - The node.
   * - ``res_valid``
     - out
     - A result beat, given in answer to a grant.
   * - ``res_keep[1:0]``
     - out
     - Records present: 2'b01 or 2'b11.
   * - ``res_data[127:0]``
     - out
     - Two result records, as on the result stream.
   * - ``res_count[3:0]``
     - out
     - Result beats that the lane holds, 0 to 8.
   * - ``res_pending``
     - out
     - Results may be on the way to the lane's result buffer. It is 1 while the compare
       holds a row of the root level, of the leaf level or of a node with an error
       response, pads included. A lone record can therefore wait up to about 65 cycles
       (about 130 at a compare width of two) behind a batch of pads.
   * - ``res_grant``
     - in
     - Asks for one result beat.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[3:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[3:0]``
     - out
     - Scan chain outputs.

Lane rules, which the spine relies on:

* After reset ``run_free`` is 0 until the lane is ready. ``run_free`` falls in the cycle
  after the lane takes a run with ``run_first`` set, and stays 0 for at least one cycle.
  The spine sends a lane a batch only while it sees ``run_free`` at 1 and has seen it
  fall since it last started a batch there. Runs of a batch come in order, at most one
  a cycle, with gaps where the query stream has them.
* The lane starts with 8 request credits after reset. Each ``req_valid`` spends one, and
  each ``req_credit`` pulse returns one. The spine holds 8 entries per lane.
* The lane sends a result beat only in answer to ``res_grant``. A grant on the pin in
  cycle n is answered in cycle n+2, with the lane's oldest beat on ``res_valid``,
  ``res_keep`` and ``res_data``, or with ``res_valid`` at 0 when the lane holds no beat.
  The spine relies on this fixed delay, because the beats of all lanes share one path to
  the result stream. A grant may come in any cycle, and may come while ``res_count`` is 0.
* A beat carries two records when the lane holds two. A lone record is sent only when no
  more results are on the way, and otherwise waits for a second record.
* ``res_count`` counts the beats that the lane can give by these rules. It changes in the
  same cycle as ``res_valid``. In cycle n+2 it therefore no longer counts the beat given for a
  grant in cycle n. It falls only by the beats given, except that a lone record stops
  counting when more results are on the way again. After reset ``res_count`` and
  ``res_pending`` are 0.
* A lane does not have two outstanding requests on one slot. Each ``ret_valid`` that the
  spine sends is for an outstanding slot of that lane (the spine drops stray beats).
* The lane walks its batches in the order in which they were dealt, and gives a batch's
  results before any of the next batch's.
* ``ret_valid`` is captured at edge n and the node is written into the node buffer, or
  taken by the compare, at edge n+1.
