Oleaster-TSU integration notes
==============================

Oleaster-TSU is delivered as one hard block, ``tsu``, of 733.104 x 367.200 µm. It contains
eight placements of one lane partition, ``tsu_lane`` (174.528 x 129.600 µm), in two rows of
four, with the spine between the rows. The bottom row is mirrored so that the pins of each
lane face the spine. You place the block next to the HBM controller, supply the channel
clock at the north edge, and connect the three streams and the register port. The ports and
their behavior are specified in `Oleaster-TSU interface <interface.rst>`_, and the way the
block was planned is described in the `design plan <plan.rst>`_.

Unless a section names another run, the figures on this page come from the release run
``release-1.1`` (see ``runs/release-1.1.rst``). Release 1.2 adds the ERRORS register as an ECO
on that top and leaves the lane, the clock tree, the grid and the ports as they were. Its run
``release-1.2`` (see ``runs/release-1.2.rst``) gives the figures that moved, such as setup
+33.8 ps and hold +8.7 ps (FF) at the top, flat setup +29.8 ps, and hold buffers at 6.98%.
Release 1.3 makes the status copy drop its first handshake after a register reset, as an ECO
of seven cells on the release 1.2 top. Its run ``release-1.3`` (see ``runs/release-1.3.rst``)
gives the top's figures of that release. Release 1.4 adds spare cells to both levels and
makes the VERSION register from the top's spares by a change of wires and vias alone. The
lane keeps its LEF, and its timing views differ from release 1.1's by at most 3.2 ps and
0.75 fF (see ``runs/spares-1.rst``).

Hand-off views
--------------

``make handoff`` builds both levels to GDS if needed, measures the tap arrivals and the
flat timing again on the final databases, and collects the views in ``build/handoff``.
``MANIFEST`` in that folder gives the source commit and a checksum for each file.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tsu/tsu.gds``, ``tsu_lane/tsu_lane.gds``
     - Layout of the block, with the lane layout in all eight places, and of the lane
       alone. These are the files that sign-off reads. The SRAMs are empty boxes, because
       the SRAM models of the PDK have no layout.
   * - ``tsu.lef``, ``tsu_lane.lef``
     - Abstracts. Each layer that a level uses is covered by an obstruction over the
       whole area of that level.
   * - ``tsu_slow.lib``, ``tsu_fast.lib``, ``tsu_typical.lib`` and those of the lane
     - Timing views at SS, FF and TT. Each is written with one corner loaded, from the
       constraints without the input driving cell.
   * - ``tsu.v``, ``tsu_lane.v``
     - Routed netlists, without fill
   * - ``tsu.spef``, ``tsu_lane.spef``
     - Extracted parasitics of the wires inside each level
   * - ``tsu.def``, ``tsu_lane.def``
     - Routed layouts
   * - ``tsu.func.sdc``, ``tsu.shift.sdc`` and those of the lane
     - Constraints of the functional and the scan shift mode
   * - ``htree.tcl``
     - The H-tree script. Its settings are derived in the design plan, under "Clocking".
   * - ``tap_arrivals.txt``
     - Tap arrivals at SS and FF on extracted wires, with the insertion and skew of the
       sinks below each tap
   * - ``flat_timing.txt``, ``flat_timing.tsv``
     - Timing across both levels in both modes at SS and FF, with the worst path of each
       lane port group
   * - ``spare_cells.txt`` of each level
     - The spare cells: name, type and the lower-left corner of each in µm. A later fix in
       metal takes its cells from this list. Unused spares are tied off and in no scan chain
       and on no clock tree.

Because the timing views rest on the typical-only Liberty of the SRAMs with a 10% derate,
all figures at an SRAM pin are estimates. This holds for the Liberty views, the flat
timing, the insertion delay (the SRAM clock pins are sinks) and the SRAM power in the IR
analysis.

Placement and pins
------------------

The block routes signals on M1 to M7, and these layers are obstructed over its whole
area. You can route over the block on M8 and M9 only, clear of its supply straps. The pins
are placed on the edges listed below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - West
     - Read port (``m_axi_ar*``, ``m_axi_r*``), 585 pins, toward the HBM controller
     - M4 and M6
   * - East
     - Query stream (``s_axis_query_*``) and result stream (``m_axis_result_*``), 437 pins
     - M4 and M6
   * - North, centre
     - ``clk`` and ``clk_reg`` on M7, register port (``reg_*``), ``rst_n``,
       ``rst_reg_n``, ``scan_en``, ``test_mode``, ``scan_in[39:0]`` and
       ``scan_out[39:0]``, 169 pins
     - M3, M5 and M7
   * - South
     - None
     -

The pin counts are taken from ``tsu.def``. Because each read and stream port is registered
next to its pin, a port drives or loads only a short wire inside the block.

Power
-----

The supplies are ``VDD`` and ``VSS`` (0.7 V nominal). Their pins are M9 straps of 1.6 µm,
one pair per 5.2 µm pitch across the whole block, over M8 straps of the same size. The
block grid continues down to M1 through via stacks onto the M5 straps of each lane.

The IR analysis assumes micro-bumps on a 50 µm grid centred on the block, ``VDD`` and
``VSS`` in a checkerboard (the lower left bump is ``VDD``), each with a 16 µm square pad on
M9 that covers three straps of its rail. Each pad feeds the grid at the M8 to M9 vias under
it. This gives 15 x 7 bumps. The specification allows 2% of static drop per rail, which is
split into 0.5% inside a lane and 1.5% in the block grid. The chip grid above the bumps is
not included in the analysis. The SRAMs are taken at 3 mW for each 256x64 macro and 4 mW
for each 64x256 macro.

If your bump map differs, you can rerun the analysis on it. This example is for bumps at a
40 µm pitch with 12 µm pads:

.. code-block:: sh

   python3 flow/scripts/bump_sources.py --pitch 40 --pad 12 --out signoff/tsu.bumps.toml
   signoff run signoff/tsu.toml --only power,ir --out build/signoff/ir-bumps
   make ir-spread IR_SPREAD_POWER=build/signoff/ir-bumps/power/instances.tsv

For a map that is not a regular checkerboard, edit the feed points in
``signoff/tsu.bumps.toml`` directly. Each point is given as layer, x and y in µm, on the M9
straps of its net.

The block grid lands a via stack on each lane's M5 supply pins at fixed points, the same in
every lane and in lane coordinates with the pin edge at y = 0:

.. list-table::
   :header-rows: 1

   * - Rail
     - Pins (x, µm)
     - Rows (y, µm)
   * - ``VDD``
     - 2.892 + 4.32 i, i = 0 to 39
     - 6.34 + 5.2 k, k = 0 to 23
   * - ``VSS``
     - 2.700 + 4.32 i, i = 0 to 39
     - 3.74 + 5.2 k, k = 0 to 23

The lane's IR drop is signed off with its supply fed at these points alone, and the block's
drop is taken at them. The figures below come from run release-1.1.

.. list-table::
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
   * - Lane, fed at the landing points (0.5% share)
     - 0.322%
     - 0.312%
   * - Block, each lane's landing currents drawn at its landings (1.5% share)
     - 1.285%
     - 1.167%
   * - Sum of the two (2%)
     - 1.607%
     - 1.479%
   * - Block, sign-off IR check
     - 2.093%
     - 2.173%

The sign-off IR check models each lane as one node tied to the middle of each of its pins.
The lane's pins are its full-length M5 straps, so the check draws the lane's whole current
at mid-height and counts the straps' M5, which belongs to the lane's share. The two stack
rows beside the middle then carry most of the current, and the check reads over the block's
share of 1.5%. Were the landing pads made the lane's pins instead, the check would tie the
960 landings of a rail into one node and read an average of their drops, which is low and
would hide a weak patch of the block grid over one lane. Neither is the block's share, so
the pins stay the straps.

A figure of that check is taken as a fault of the check only where, at the landing points,
the lane stays within 0.5%, the block grid within 1.5% and their sum within 2%, on each
rail. The table above meets all three on both rails, as ``make ir-share`` found in run
release-1.1. The block is still not signed off on IR by the sign-off command, and the README
lists the item as open. With each lane's current drawn where the lane's own run puts it, the
block's grid drops 1.285% (``VDD``) and 1.167% (``VSS``) at most. For your analysis of the
chip's grid, take those figures, with the lane's figures on top. Both rest on the SRAM powers
above, so they are estimates.

Clocks
------

``clk`` comes from the chip clock tree at 1.0 GHz. An H-tree in the block carries it on M6
and M7 to twelve matched taps, one at the clock pin of each lane and four in the spine. The
specification allows at most 595 ps from the pin to any flop or SRAM clock pin, to
balance with the neighbouring units, and 100 ps of skew.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Tap arrival, earliest to latest
     - 251.2 to 261.2 ps
     - 160.8 to 168.8 ps
   * - Latest clock pin (insertion)
     - 532.0 ps
     - 327.9 ps
   * - Mean arrival at the block's own registers
     - 470.2 ps
     - 289.5 ps
   * - Skew
     - 58.0 ps
     - 33.1 ps

The insertion is taken on the late edge with the 5% derate. To balance your tree with the
block, treat ``clk`` as a sink whose registers are reached after the mean arrival above.
The port budgets below count from that same arrival.

``clk_reg`` is asynchronous to ``clk``. It must run at no less than one twentieth of the
frequency of ``clk`` (50 MHz at a 1.0 GHz ``clk``), because the core reset is held for 64
``clk`` cycles and the register side must see it. The block is timed with ``clk_reg`` at
100 MHz. Its tree is built by the router's clock tree synthesis from a pin next to ``clk``.

Port budgets
------------

The ports of the block are constrained from the mean clock arrival at their registers,
which are spine registers. The lanes' registers are not in that mean, in sign-off or in
flat timing. The rest of the cycle is left to the external logic.

.. list-table::
   :header-rows: 1

   * - Port
     - Input delay
     - Output delay
   * - Read port
     - 400 ps
     - 400 ps
   * - Query and result streams
     - 500 ps
     - 500 ps
   * - Register port (``clk_reg``)
     - 4.5 ns
     - 4.5 ns
   * - Resets (``rst_n``, ``rst_reg_n``)
     - Bounded to one period of its clock, because a synchronizer takes the release
     -

Inside the block, each lane port is registered next to its pin, and the spine register at
the other end is at most one bus hop away. The hop is the distance across the spine strip
and along it to the column of the lane. The longest hop in the floorplan, about 372 µm,
serves a lane in an outer column from the middle of the strip. With two BUFx4 repeaters on
M5 its delay is about 245 ps at SS. All lane port groups have the same budgets, which are
derived from that hop in the design plan under "Lane port budgets".

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - Input maximum
     - 400 ps
     - The clock-to-output of the spine flop (56 ps) and a hop of 250 ps make 321 ps with
       the 5% derate, and 50 ps for a spine clock that is late makes about 370 ps.
   * - Output maximum
     - 400 ps
     - The hop with the derate and the setup of the spine flop (23 ps), with 50 ps of
       clock offset, is about 335 ps.
   * - Input minimum
     - 5 ps
     - The clock-to-output of the spine flop at FF is 29 ps, 27.6 ps with the early
       derate, which leaves about 22 ps for a spine clock that is early.
   * - Output minimum
     - -30 ps
     - The lane outputs hold for 30 ps after the lane clock. This covers the hold of the
       spine register (9 ps) and about 21 ps for a spine clock that is late.
   * - Scan pins in scan shift
     - 3,000 ps
     - The chains reach the scan pins of the block with no register on the way, in a
       10 ns cycle.

The flat run times both levels together with the real clock arrivals. The table gives, for
each group, the spine register of the worst setup path, the hop length of that path
measured in ``tsu.def``, and the worst slack over the pins of the group in all eight lanes,
in functional mode.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins of one lane
     - Spine end of the worst setup path
     - Hop
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Reset in (``rst_n``)
     - 1
     - ``u_lane_reset_middle``
     - 333 µm
     - 288.6 ps
     - 187.3 ps
     - 592.9 ps
     - 90.3 ps
   * - Run bus in (``run_*``)
     - 295
     - dealer, middle stage
     - 365 µm
     - 151.4 ps
     - 189.8 ps
     - 503.3 ps
     - 86.9 ps
   * - Run free out (``run_free``)
     - 1
     - dealer, far column stage
     - 277 µm
     - 449.6 ps
     - 154.6 ps
     - 651.5 ps
     - 82.9 ps
   * - Credit in (``req_credit``)
     - 1
     - arbiter, near column stage
     - 161 µm
     - 437.9 ps
     - 206.1 ps
     - 706.9 ps
     - 85.9 ps
   * - Node request out (``req_*``)
     - 39
     - arbiter, waiting flags
     - 73 µm
     - 296.1 ps
     - 98.3 ps
     - 581.5 ps
     - 56.1 ps
   * - Node return in (``ret_*``)
     - 520
     - node return, beat bank
     - 212 µm
     - 117.6 ps
     - 196.9 ps
     - 446.9 ps
     - 82.0 ps
   * - Grant in (``res_grant``)
     - 1
     - result merge, middle grant stage
     - 321 µm
     - 417.3 ps
     - 225.2 ps
     - 672.8 ps
     - 95.3 ps
   * - Result out (``res_*``)
     - 136
     - result merge, middle clock gate
     - 331 µm
     - 163.1 ps
     - 122.0 ps
     - 475.8 ps
     - 63.9 ps
   * - Scan in (``scan_en``, ``scan_in[3:0]``)
     - 5
     - the block's scan pins
     - 
     - 154.3 ps
     - 266.1 ps
     - 447.0 ps
     - 128.8 ps
   * - Scan out (``scan_out[3:0]``)
     - 4
     - the block's scan pins
     - 
     - 177.6 ps
     - 175.2 ps
     - 449.4 ps
     - 106.4 ps

``flat_timing.txt`` holds the same table in both modes, with the start and end of each
worst path. The slack in the table comes from run release-1.1, with the port reference
taken over the block's own registers. The spine end and hop of each worst path were
measured in run release-1.0 and not again. The worst paths overall have 27.8 ps of setup
slack at SS and 3.2 ps of hold slack at FF.

Registers
---------

Release 1.2 adds ERRORS at 0x0014, a read-only count of the result records sent with the
error bit, in bits [15:0]. It saturates at 0xFFFF and is cleared by a core reset. It is copied
to the register side with STATUS, so a read is at most about ten ``clk_reg`` cycles old. After
a register reset both registers read 0 until the next copy, and during a core reset they
return the last copy taken before that reset. In release 1.1 the address reads 0. Driver
software that needs the count should read it while the core is out of reset.

From release 1.3, STATUS and ERRORS read 0 after a register reset until a copy taken after
the reset arrives, at the 11th ``clk_reg`` edge after the pin is sampled high, or nine edges
after the core's first handshake when a core reset ends later. Outside a core reset, a read
that returns a nonzero value is then current, and you need not read twice. In releases 1.0 to
1.2 the first copy after a register reset held for longer than a few ``clk_reg`` cycles carried
the values from when the reset began, and driver software for those releases must read twice.

Release 1.4 adds VERSION at 0x0018, which reads 0x0104: MAJOR 1 in bits [15:8] and MINOR 4 in
bits [7:0]. Every read returns it, the first read after either reset included. Releases 1.0
to 1.3 read 0 there. Your driver can therefore read VERSION once at start-up and choose its
handling as follows.

.. list-table::
   :header-rows: 1

   * - VERSION
     - Release
     - Driver handling
   * - 0x0104 or later
     - 1.4 or later
     - ERRORS present. Read STATUS and ERRORS once.
   * - 0
     - 1.0 to 1.3
     - Read STATUS and ERRORS twice after a register reset. ERRORS reads 0 in releases 1.0
       and 1.1, where it is absent.

Releases 1.0 to 1.3 cannot be told apart by reads alone. The full register map is in
the `interface specification <interface.rst>`_.

Resets
------

Both resets are asynchronous and active low, and a pulse of 1 ns or longer is recognized.
The outputs are undefined from power-on until the internal resets are asserted, at the
third ``clk`` edge and the second ``clk_reg`` edge after the pins fall. Until then, your
side of each port must hold off or ignore the outputs. After a core reset the ports become
active at the 67th ``clk`` edge after the pin is sampled high.

The memory side need not be reset with the block core. After a core reset the unit
issues no reads and discards returning beats until 1,024 consecutive cycles pass without a
read-data beat. Your memory must therefore not go 1,024 cycles or more without a beat
while reads issued before a core reset are outstanding.

Test
----

With ``test_mode`` at 1, both internal resets are held off. ``test_mode`` reaches only the
reset synchronizers. ``scan_en`` is the test enable of the clock gates. At 1 it opens every
gate and shifts 40 chains, from ``scan_in[n]`` to ``scan_out[n]``. At 0, in capture, each gate
follows its functional enable.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Clock
   * - 0 to 31
     - Lanes, four chains per lane, 1,885 flops per chain
     - ``clk``
   * - 32 to 38
     - Spine, 1,375 or 1,376 flops per chain, 1,409 in chain 35
     - ``clk``
   * - 39
     - Spine register side, 160 flops
     - ``clk_reg``

Release 1.2 adds 50 flops to two chains: the 18 of the error count and the 16 new ``clk``
bits of the status copy to chain 35 (now 1,409 flops), and the 16 new ``clk_reg`` bits of the
copy to chain 39 (159). Release 1.1 had 1,375 flops in chain 35 and 143 in chain 39.
``make check-scan-errors`` gave these lengths on the ECO'd top, and every chain shifts.
Release 1.3 adds the status copy's drop flag to chain 39 (160 flops), and
``make check-scan-status`` shifts every chain of its top.

Drive both clocks in phase at 100 MHz during shift. Because the scan flop of the PDK has
only an inverted output, a chain with an odd number of flops inverts the data it shifts.
``make check-scan-top`` simulates a shift through each chain and prints its polarity.
