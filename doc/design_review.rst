Oleaster-TSU design review
==========================

DR-01 to DR-15 are the findings on the first plan, made against the specification before
design work began. DR-16 and DR-17 concern later work that changed the architecture (the
lane's shape and the spine's result path) and were examined in the same way. DR-18 to DR-22
come from a second pass over the plan, each run as a directed test or check on the design
as it then stood. DR-18 held already, and DR-19 to DR-22 failed and were fixed. Each
finding below states a concrete failing case (for DR-18, the case that the dealer would
fail without its pending flags), and each fix is now part of the
`design plan <plan.rst>`_ and the `interface specification <interface.rst>`_. DR-23 to
DR-26 come from a review of release 1.0 that followed the lane current's path from the
bumps to its load points. DR-27 to DR-30 concern the IR rule, the ECO stage and the
utilization figures of release 1.1, DR-31 to DR-35 come from a review of the plan for the
release 1.2 ECO, DR-36 to DR-38 from a review of the plan for the release 1.3 ECO, and
DR-39 to DR-41 from a review of the plan for the spares and VERSION of release 1.4. The last
column names the testbench run, assertion, script or flow run that checks the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - DR-01
     - With a register stage at each lane column, a node for ``u_lane3`` was captured at
       edges 1 to 4 by the port register and the column stages, at edge 5 by the lane's
       input register, and written at edge 6, one cycle over the limit of five.
     - High
     - Bus stages only at the column 1 and 2 boundary and at column 3, which puts the farthest
       write at edge 5.
     - RTL assertions on the stage count of each lane, the node-return latency script on
       the netlist
   * - DR-02
     - Each node was written into the single-port node buffer and then read back by the
       compare. A leaf level of 248 nodes took at least 496 cycles instead of 64 + 248.
     - High
     - The compare takes nodes in arrival order. A returning node bypasses into the
       compare's node register when the compare is ready, and the buffer is read only in a
       cycle with no returning node.
     - ``+test=lone_lane`` (compare cycles per level against 64 plus the nodes fetched)
   * - DR-03
     - One next-level entry was written per child. Sixteen nodes, each splitting 16
       queries over about ten children, needed about 165 writes in a level of 80 cycles.
     - Medium
     - At most one entry per compare cycle, holding the child base, the row and each
       position's child index, start flag and membership. Rows that only continue a child
       write none. The walk expands entries into requests.
     - ``+test=lone_lane`` on a full tree of height 4, and the compare-cycle count of
       ``+test=workload``
   * - DR-04
     - With BATCH_SIZE 256 and ``tlast`` on beat 25, the lane waited for 39 runs that
       did not come. After eight such batches no lane was free and the query stream stalled
       permanently.
     - High
     - The last run carries a last flag, from which the lane takes the batch length, and
       the merge accepts 1 to 64 runs.
     - ``+test=short`` (short, single-beat and partial batches)
   * - DR-05
     - A lane sent one result a cycle. A tree of height 2 yields 256 results in about 80
       compare cycles, and the result stream ran at half rate while one lane had results.
     - Medium
     - ``res_*`` carries two records a beat, the merge passes a lane's whole beat, and the
       lane's result FIFO depth is derived in the plan.
     - ``+test=result_rate``
   * - DR-06
     - After a core reset alone, a read issued before the reset returned with the ID of a
       new request and was taken as that request's node.
     - High
     - For 1,024 cycles after a core reset the spine issues no read and drops all read
       data. In the chip the memory side is reset with the core.
     - ``+test=core_reset`` with reads outstanding at a memory model that is not reset
   * - DR-07
     - The configuration crossed on a toggle. A register reset alone flipped it and loaded
       the defaults into the running core, and two writes 50 cycles apart let a batch run
       on the new root with the old height.
     - High
     - COMMIT sends ENABLE, ROOT, HEIGHT and BATCH_SIZE together over a four-phase
       handshake that resets to idle on both sides. A register reset alone leaves the core
       running, and a core reset alone sets CONFIG_LOST.
     - ``+test=reg_reset`` after odd and even numbers of commits with trees changed
       between batches, and ``+test=core_reset``
   * - DR-08
     - With BATCH_SIZE 6, one run of four held queries of two batches.
     - High
     - BATCH_SIZE is a multiple of four, and a write of any other value is stored as the
       interface specification gives.
     - ``+test=short`` (BATCH_SIZE writes of 6 and 300 and short batches)
   * - DR-09
     - Ready and valid outputs from synchronously reset flops stayed high until the edge
       after the reset was asserted, and the dealer sent runs to a lane still in reset.
     - Medium
     - Each ready, valid and acknowledge output is gated by its domain's synchronized
       reset, and a lane's free flag resets to busy in the lane and in each spine stage.
     - ``+test=core_reset`` and ``+test=reg_reset`` (reset asserted between clock edges in
       mid-traffic, no transfer in that cycle, an access in the first cycle after release)
   * - DR-10
     - A query with key 0xFFFFFFFF counted all fifteen keys as less or equal, read child
       base + 15 outside its parent and matched a padding pair in a leaf.
     - Medium
     - The key is reserved. Such a query gets a not-found result without a walk, pads
       carry that key, and a walk range ends at the first record that has it.
     - ``+test=short`` (reserved keys and partial beats)
   * - DR-11
     - Five hold buffers on each of a lane's 1,204 SRAM inputs came to 11 to 15% of cell
       area before scan and before any spine-to-lane path.
     - High
     - The SRAM clock pins hang on an early branch of the lane tree, 50 to 60 ps at SS
       ahead of the flops that drive them, and the inputs get no buffers.
     - Hold-buffer area script at the first clock tree run, hold at FF in sign-off timing
   * - DR-12
     - At 53% a square lane is about 145 µm, which leaves under 25 µm of strip in a 2:1
       block, while more than 1,200 wires cross each column boundary.
     - High
     - The lane is wider than tall (planned at about 154 x 143 µm, the width set from
       trial synthesis), and the return and run buses run over the lane rows on reserved
       M6 tracks.
     - Floorplan check, global-route congestion of the top
   * - DR-13
     - The 585 read-port pins exceeded the M4 slots of the strip's west edge (416 at the
       planned 40 µm), and the 999 lane pins exceeded the M5 slots between the node
       buffers (856 at the planned width).
     - Medium
     - Read-port pins on M4 and M6, lane pins on M3 and M5, both set in the pin scripts.
     - Floorplan check (pin sides and layers), a clean global route
   * - DR-14
     - A clock gate after a spine tap adds 46 to 76 ps at SS and took gated sinks to 596
       to 626 ps. Clock tree synthesis did not balance the gated branches.
     - High
     - The clock gate is budgeted inside the 250 ps below a tap, all gated nets are listed
       for the tree, and the early leaves are delayed after it.
     - Insertion, skew and tap-arrival scripts at SS and FF at the first clock tree run
   * - DR-15
     - The node buffer's round trip had no budget. The request and return stages add about
       14 cycles to the memory latency. The 64 slots therefore keep a lone lane busy only up to about
       50 cycles of memory latency.
     - Medium
     - The plan counts the stages, and the workload runs at a memory latency of 48 cycles.
     - ``FIGURE port_busy_pct`` of ``+test=workload`` (goal at least 90)
   * - DR-16
     - With the first lane, 157.248 x 142.560 µm, the 2:1 block left a spine strip of
       46.44 µm. The spine's local wiring, about 1.45 m of the 1.8 m of horizontal net span,
       overflowed the global route by 641,559 to 1,284,113 tracks, with 11.8 to 22.6% of
       the die over capacity (run top-place-1 and a later placement of the same outline).
     - High
     - The lane is flatter, at an aspect of 1.43 with the level SRAMs at its north edge.
       At 179.712 x 125.280 µm (a 126.36 µm strip) the overflow fell to 6,109 tracks
       (0.6%). With the leaner result path of DR-17 the lane rounds to 174.528 x
       129.600 µm, the block is 733.104 x 367.200 µm with a strip of 106.92 µm and a bus
       hop of 372 µm, and the overflow is 352 tracks (0.0%, run top-place-2).
     - Global-route congestion of the top, floorplan check, flat timing across both
       levels
   * - DR-17
     - The spine held a result queue of eight 130-bit beats for each lane. It came to
       34,163 cells and 16,039 flops against an estimate of 16,000 cells (run synth-1),
       and the merge's one-cycle select among the eight queues missed timing by 128 ps
       after placement (run top-place-1).
     - High
     - The spine pulls results. Each lane reports the beats it holds and whether results
       are pending, the merge grants one lane a cycle, and each granted beat reaches a
       9-entry buffer seven cycles later on one shared 101-bit path. The spine fell to
       24,482 cells and 9,786 flops. Requests keep their credits, because pulling them
       would add seven cycles to the node round trip.
     - ``+test=result_rate``, ``+test=workload``, the merge's assertions on beat arrival
       and buffer fill, timing of the placed top
   * - DR-18
     - With BATCH_SIZE 4 and tlast on every beat, the dealer can start one batch a cycle.
       A lane's busy status returns about six cycles after it is dealt a batch. A
       dealer that trusted the free flag alone would therefore send a lone free lane more
       batches than its two batch SRAMs hold, and their tags would not return.
     - High
     - None needed. The dealer marks a lane pending when it deals to it and ignores its
       free flag until that flag has fallen, and counts the lane's unfinished batches.
       The directed test passed on the design as it stood, and failed on a scratch copy
       whose dealer ignored its pending flags.
     - ``+test=deal`` (one-run batches with only one lane able to read, every query
       answered once), the lane's assertion that no batch is written into a batch SRAM
       in use
   * - DR-19
     - The memory side is not reset with the core. With 512 reads outstanding and one
       beat every three cycles, 169 old reads were still held when a fixed 1,024-cycle
       quiet interval ended. A new root read reused an old ID, took the old beat as the
       root and returned wrong results with no error.
     - High
     - The quiet count restarts at each beat dropped in the interval, and the interface
       bounds the memory's gap between returns while old reads are outstanding at 1,024
       cycles. The quiet interval then ended 2,555 cycles after the release in the test.
     - ``+test=drain``, which failed on the earlier RTL with wrong results and a reused
       read ID, ``+test=core_reset``
   * - DR-20
     - The reset pins were asserted asynchronously into flops with synchronous resets.
       A register reset that falls just before the ``clk_reg`` edge of a commit can
       reach the request flop and the root flops at different times, and send the core
       a configuration that was not written. Timing analysis does not check that edge.
     - High
     - Each pin is caught by one flop with an asynchronous clear, and both edges pass two
       plain flops. Each internal reset therefore changes only at its clock's edges. The
       ports close at edge 3 (core) and edge 2 (register side).
     - ``make check-async-reset`` (the reset pins reach only clear pins and synchronizer
       inputs in the netlist; 1,944 other endpoints on the earlier netlist), the
       four-state reset check, the testbench's reset-window checks in all runs
   * - DR-21
     - A 1 ns core reset pulse kept the spine in reset for about two cycles. The register
       side, sampling every 10 ns, still held an acknowledge high, which the restarted
       core took as the answer to its next status request, and the lanes left reset
       through their column stages after the spine had restarted.

       The lost status word cannot give software a wrong STATUS. The status crossing sends
       the core's whole status again in each round of its handshake (60 ns), and from the
       reset to the next commit that status stays 0x2. The lost word therefore equals the
       next one and only delays the copy by one round. On a copy of the RTL with HOLD_CYCLES 0,
       a probe of the crossing saw the word lost after 47 of the 100 swept pulses, and
       STATUS still passed the checks below. It read 0x2 at most 80.4 ns after the pulse
       (50.4 ns without a lost word), against 110.4 ns on the fixed RTL, where no word is
       lost. That run failed the reset-window check, and it stopped in its later pulses at
       the stage assertion in ``tsu_node_ret``, whose two-cycle history spans a one-cycle
       reset.
     - High
     - The core reset is held 64 ``clk`` cycles after its synchronized release, which
       requires ``clk_reg`` at no less than a twentieth of ``clk``. The ports open at
       edge R + 67, after the register side has lowered its acknowledge.
     - ``+test=pulse`` with 100 pulses of 1 ns in 1 ns steps over ten ``clk_reg`` cycles,
       which cover the status handshake's round of six. STATUS is read back to back from
       each pulse. It must give the copy from before the pulse or 0x2, keep 0x2 once it
       has read it, and read 0x2 from the tenth ``clk_reg`` edge after the internal reset
       ends. Further pulses follow just after a STATUS read. CONFIG_LOST must reach
       software and the core must stay disabled until a commit. The four-state reset check
       at edge R + 67 also covers the case.
   * - DR-22
     - The plan did not say when a cleared ENABLE takes effect. With BATCH_SIZE 256 and
       100 queries sent without tlast, clearing ENABLE either stopped intake with the
       batch open, which left 100 queries without a result and BUSY set, or kept
       accepting beats from a source that had stopped.
     - Medium
     - ENABLE reaches the core only by a commit. A commit with ENABLE 0 ends intake after
       the beat taken at its edge and closes the open batch as tlast would, and
       ``tready`` is 0 while ENABLE is 0 in the core. The reference model follows the
       same rule.
     - ``+test=short`` (100 queries, then ENABLE 0, with and without beats offered
       across the commit), the model's tests of the rule
   * - DR-23
     - The top's power stage places no via stack over the return band (600 M6 tracks,
       38.4 µm, over the pin side of ``u_lane0`` to the west half of ``u_lane3``) or the
       run band (360 tracks, 23.04 µm, over the east half of ``u_lane5`` to ``u_lane7``).
       The first stack row lies 39 to 42 µm from the pin edge in the top row and 25 to 28 µm
       in the bottom row. In ``u_lane2`` the current of the node buffer's lowest supply bar
       runs on 0.12 µm M5 at 3.86 Ω/µm to that row, about 42 mV (6%) on M5 alone, and 13 to
       17 mV in the bottom row.
     - High
     - The stacks cross both bands at every M8 strap of their rail, 5.2 µm apart, the
       largest span that the plan's derivation allows. The bands grow to 49.41 µm and
       29.12 µm to keep their 600 and 360 free M6 tracks.
     - Run ir-4: the lane's sign-off IR fed at the landing points reads 0.322% and 0.312%,
       and 1.526% and 1.380% when fed at release 1.0's landings of a top-row band lane. Run
       release-1.1: the top's grid drops 1.285% and 1.167% with the lane's landing currents
   * - DR-24
     - The lane's own IR check feeds its M5 pins as ideal sources, ``make ir-spread`` draws
       each lane's current in equal parts at its stack landings, and the sign-off check
       draws it at the pins' middle. None counts the M5 between a landing and the load, and
       the IR share script passed at 0.305% + 0.987% while DR-23's 42 mV was in neither
       figure. The first stack row above the return band carries about 0.55 mA a stack,
       six times the modelled 0.095 mA.
     - High
     - The landing points are a contract in lane coordinates, written by
       ``flow/scripts/landing_points.py``. The lane's sign-off IR is fed there alone, and
       ``make ir-spread`` draws at each landing the current that the lane's run puts
       through it.
     - Run ir-4: the floorplan check fails with a mirrored lane's first ``VDD`` row of
       stacks removed, ``make ir-spread-self-test`` fails with the return band's ``VDD``
       stacks removed, and the IR share script passes the lane's 0.322% and 0.312% against
       0.5%, the top's 1.285% and 1.167% against 1.5%, and their sums against 2%
   * - DR-25
     - The top's two IR rows in ``signoff/pending`` gave as their reason a fault of the
       check that draws a lane's current at the pins' middle. For ``u_lane2`` the check
       reads 15.8 mV while M5 alone drops about 42 mV, so the real drop is larger than the
       check's figure, and the rows, the README and the integration notes' advice to take
       the block's drop as at most 0.987% were not true as written.
     - High
     - The rows were listed as a design miss with the check's figures (2.254% and 2.306%,
       run release-1.0) until DR-23 and DR-24 were fixed. The check then still read 2.093%
       and 2.173%, because it draws each lane's current at the middle of its pins, while
       both shares measured at the landing points passed. The rows now give 'tool:' reasons
       with where the check draws the current, where the lane draws it and each share's
       figure.
     - Run release-1.1: the IR share script passes the lane's 0.322% (``VDD``) and 0.312%
       (``VSS``) against 0.5%, the top's 1.285% and 1.167% against 1.5%, and the sums of
       1.607% and 1.479% against 2%
   * - DR-26
     - The plan rated a stack from M8 to a lane pin at 1.9 Ω. A 0.12 µm pin holds one
       column of at most five V5 cuts, 2.36 Ω for V5 alone.
     - Low
     - The plan's IR section gives 5.64 Ω for the routed stack, five cuts on each of V5, V6
       and V7, and 3.0 mV at the largest landing current of 0.54 mA.
     - The routed top's via definitions (``VIA56_5_1`` and the five-cut V6 and V7 vias of
       each stack) and the lane's landing currents of run ir-4
   * - DR-27
     - Making the 960 landing pads of each rail the lane's pins was proposed, so that the top's
       sign-off IR check would draw the lane's current where the stacks land. The check ties
       a hardened block's pins to one node, so it would then read an average of the 960
       landings' drops, weighted by their conductance. That figure is low, and a weak patch of
       the top's grid over one lane hardly moves it. With the strap pins it reads high
       instead (2.093% and 2.173%), because it draws the current at mid-height and counts the
       straps' M5, which is the lane's share.
     - Medium
     - The proposal is withdrawn. The lane's pins stay the full-length M5 straps, and the
       floorplan check holds every placement to the contracted points. The plan's IR section
       states both forms of the check's model and why neither gives the top's share.
     - The plan's IR section and the 'tool:' reasons of the two ``tsu:ir`` rows in
       ``signoff/pending`` (strap pins, current drawn at the pins' middle). Run ir-4: the
       floorplan check fails with a mirrored lane's first ``VDD`` row of stacks removed
   * - DR-28
     - The rule for taking a figure of the sign-off IR check as a fault of the check read as
       the two shares staying inside 2%. On that reading a top at 1.7% beside a lane at 0.1%
       would qualify, although the top's share is 1.5%.
     - Medium
     - The plan, the integration notes, the README and the 'tool:' reasons state the rule as
       the lane within 0.5%, the top within 1.5% and their sum within 2%, on each rail and
       measured at the landing points.
     - ``make ir-share``, which judges each share against its own limit and the sum against
       2%. Run release-1.1: 0.322% + 1.285% = 1.607% (``VDD``) and 0.312% + 1.167% = 1.479%
       (``VSS``), all within their limits. ``make ir-share-self-test`` fails a top of 1.550%
       beside a lane of 0.412%, a sum of 1.962% inside 2% (``tests/cases/ir_share/top_over``)
   * - DR-29
     - ``make eco-top`` had never repaired anything. Each run met a top without violations
       and left its DEF unchanged (run release-1.1), so its repair of the nets that its limit
       report names was untried.
     - Medium
     - ``make eco-top`` is run once on a copy of the routed top with violations made on
       purpose. The record lists the nets that it named and what it changed, and shows the
       result clean in sign-off's timing.
     - Run eco-repair-1: the stage named the five loaded nets, added five buffers and
       rerouted ten nets, and sign-off's timing passes on the copy (46 slew pins over at SS
       before, none after). Its resizing path stays untried, because the loaded drivers were
       scan flops, which repair does not resize
   * - DR-31
     - New flops by nearest chain and nearest leaf ignore domain and gating. The copy's new
       ``clk`` bits sit beside the 143-flop ``clk_reg`` chain, so the nearest chain gives a
       ``clk_reg`` to ``clk`` hop, which failed shift hold by 232.8 ps at SS in an earlier
       flat run. The nearest leaf of the merge is its gated clock, which runs only while its
       buffer holds a beat, so a beat taken with the buffer empty would not be counted.
     - High
     - Each unit's new registers of one clock get a leaf buffer of their own, a copy of the
       nearest ungated leaf of that clock on the same parent, and a run of their own in a
       chain of that clock.
     - The bench's lone error beat taken with the buffer empty, ``make check-scan-errors``
       and flat timing in shift (run release-1.2)
   * - DR-32
     - ERRORS read wrongly around both resets as first written. After a register reset
       alone the copy's destination clears, so reads go N, 0, N, and during a 2 µs core reset
       no copy is sent, so a read returns an N about 100 ``clk_reg`` cycles old. STATUS has
       the same two gaps.
     - Medium
     - The specification states both exceptions for STATUS and ERRORS.
     - The bench's reads in the first cycle after each reset ends and during a core reset
   * - DR-33
     - The route from the counter to the status copy could not be buffered. The counter
       is 190 to 370 µm from the copy, about 5.8 kohm and 54 fF of M4 and M5 over 300 µm,
       more than the net that broke the 320 ps slew limit, and new cells were allowed only at
       the two ends.
     - Medium
     - Repair buffers may go along the route, and the ECO repairs slew, setup and hold on
       the new and touched nets.
     - Slew and setup in the sign-off of ``tsu_errors`` (run release-1.2)
   * - DR-34
     - The lane GDS checksum cannot match a rebuild, because the GDS merge writes a time
       stamp, so a rebuilt identical lane has a new checksum.
     - Low
     - The lane's routed DEF is compared byte for byte with the release 1.1 hand-off's
       checksum, and its GDS with a release 1.1 lane GDS by a geometry XOR.
     - ``make lane-unchanged`` (run release-1.2). The XOR was seen to fail on a copy with
       one shape removed (``tests/cases/gds_xor/drop_shape.py``)
   * - DR-35
     - "Both levels are signed off again" claimed too much. The release 1.1 top was SIGNOFF
       OPEN on two IR items and the ECO keeps the grid, and the routing ECO's check fails
       whenever a stage changes the DEF.
     - Low
     - The IR items carry over only if both shares, measured again on the ECO'd top, still
       back them. The functional change is a stage of its own with its own check, and the
       routing ECO runs after it on the ECO'd top.
     - The sign-off of ``tsu_errors`` and ``make check-eco-top-errors`` (run release-1.2)
   * - DR-30
     - The README's targets gave the lane's utilization as 56.4% at the floorplan and 58.5%
       placed against 53%, without a verdict. 56.4% is the floorplan check on the placed
       lane, and neither figure is the plan's measure, the synthesized cells before the scan
       swap and the macros over the core.
     - Low
     - The README row and the plan's lane area section give each figure's basis and source.
       On the plan's measure the lane is at 52.9% and meets 53%. After the scan swap it is at
       55.4%, placed at 56.4% and routed at 58.5%, above 53% by the scan flops, taps, repair,
       clock and hold buffers, within the 52 to 59% that the flow allows.
     - The utilization lines of the floorplan stage, ``make check-floorplan-lane`` and
       ``make measure-lane`` in run release-1.2: 52.9%, 56.4% and 58.5%
   * - DR-36
     - Rebuilding the release 1.2 stage moves release 1.3's start. The 1.2 stage repairs on its
       own extracted wires, so holding its 63 rewired neighbour nets would change its detours,
       its extraction and possibly its repair cells, and the 1.3 delta would hold more than
       the fix.
     - High
     - The 1.2 stage stays as released, with its 63 rewired nets listed as its miss. The 1.3
       stage holds the wires of every other net near its routes, and its check fails on any
       rewired net. Both stages call ``flow/top/eco_steps.tcl``, and the 1.2 stage still gives
       its released DEF.
     - ``make errors-unchanged`` (``9_errors.def`` equals release 1.2's, c15c6ae727ecd286),
       ``make check-eco-status`` with 0 rewired nets, and its self-test on a moved wire (run
       release-1.3)
   * - DR-37
     - The receiving registers' load comes from two cones. In the release 1.2 netlist
       ``dst_data[33:18]`` load from their own copy of the take-and-reset gate, so gating only
       the frozen take leaves ERRORS loading the stale word while STATUS reads 0. Gating after
       the reset term lets a flag that powers up at 1 block the reset's clear.
     - Medium
     - The stage follows each of the 34 receivers' data inputs back to its take-and-reset
       AO21, finds two, and gates an A input of each with the flag, ahead of the reset term.
       The cone script lists the registers whose next state reads the flag, and the stage
       checks that the two gates load all of them.
     - ``make eq-status`` against the RTL with both patches, and the bench's reads of STATUS
       and ERRORS after each reset, with the faults ``status_gate_status_only``,
       ``status_gate_errors_only`` and ``status_hold_over_reset`` caught (run release-1.3)
   * - DR-38
     - The bound fails when both resets end together. The core side releases about 68 ns
       later, its first request is dropped although it was taken after both resets, and the
       fresh word loads at about the fifteenth ``clk_reg`` edge.
     - Low
     - The specification counts the bound from the later of the two internal releases, the
       core's counted from edge R + 68 of ``clk``.
     - The bench's both-resets case, measured from that edge (run release-1.3)
   * - DR-39
     - A later change that needs a flop cannot close in metal. Both functional ECOs added
       flops, and each needed a new leaf buffer or hold cells, which a metal-only change cannot
       add.
     - High
     - Every regular group holds two scan flops, a buffer of the level's commonest leaf type
       and two hold cells. A spare flop in use is clocked from its group's leaf buffer, driven
       from the parent of the nearest ungated leaf, and closes its scan hop with the hold
       cells.
     - ``make spare-flop-case`` and ``make spare-flop-timing``: one spare flop put into use in
       metal on a copy of ``11_spares``, timed by the sign-off command in both modes at SS and
       FF (run record-1.4)
   * - DR-40
     - The project's scan and lane-clock scripts fail on tied spare flops: the scan check lists
       every scan flop on no chain and every SE off ``scan_en``, and the lane clock measure
       stops on a flop with no clock arrival.
     - Medium
     - Spares carry the prefix ``spare_``. The scan check, the lane clock measure and the top
       hold and Vt script leave out unused spares and fail on a spare in use that is off a
       chain, off ``scan_en`` or without a clock, and on a spare with an open input.
     - ``make spares-scripts`` passing on ``9_spares`` and ``11_spares``, and ``make
       check-spares-self-test`` with each script failing on a copy with a spare flop in use and
       left unstitched or unclocked (run record-1.4)
   * - DR-41
     - A VERSION select of the address decode alone would load VERSION bits into ``reg_rdata``
       during a register reset with a read of 0x0018 held across it, and on a write to 0x0018.
     - Medium
     - The select is the full 16-bit decode ANDed with the read-data registers' load term
       (``reg_req`` with ``ack_q`` low and ``reg_write`` low) and the register reset as the
       registers see it, which includes ``test_mode``. The register-port groups hold 20 decode
       and qualifier gates and 16 AND-OR gates with spares beside.
     - ``make eq-version`` against the RTL with all three patches, and the bench's reads and
       writes of 0x0018 across a register reset with the faults on the select caught (run
       record-1.4)
   * - DR-42
     - The read arbiter orders lanes by a 6-bit difference of batch numbers. One read held
       while 43 to 48 more batches are dealt leaves three waiting lanes that beat each other,
       and no request is granted again. A lane whose oldest batch is 32 to 63 batches older
       than the others' is granted after them.
     - High
     - The dealer offers a batch only while it stays within 31 numbers of every lane's oldest
       unfinished batch, so that unfinished batches differ by at most 31. The completion test
       needs no bound, since a lane's result count and a batch's mark differ by at most 1,024.
     - ``make eq-order``, and the bench's ``+test=order_stall``, ``+test=order_grant``,
       ``+test=order_far`` and ``+test=order_edge``, which fail on the version copy and pass on
       the order copy (runs order-1 and order-2). ``+test=deal`` checks the pause against the
       window. The five ``order_*`` faults fail the bench in the whole sign-off run of
       ``tsu_order``, which is OPEN on its IR 'tool:' rows alone (run order-2).
