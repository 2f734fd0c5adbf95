Oleaster-TSU integration notes
==============================

Oleaster-TSU is delivered as one hard block, ``tsu``, of 733.104 x 367.200 µm, with eight
placements of the lane partition ``tsu_lane`` inside it. You place the block next to its
HBM controller, feed it the channel's clock at its north edge and connect its three
streams and its register port. This page gives what you need for that. The ports and
their behavior are specified in `Oleaster-TSU interface <interface.rst>`_, and the way
the block was planned in the `design plan <plan.rst>`_.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff`` after the block is built.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tsu.gds``, ``tsu_lane.gds``
     - Layout of the block, with the lane's layout in all eight places, and of the lane
       alone. The SRAMs are empty boxes, because the kit's SRAM models have no layout.
   * - ``tsu.lef``, ``tsu_lane.lef``
     - Abstracts. Every layer that a level uses is closed over its whole area.
   * - ``tsu_slow.lib``, ``tsu_fast.lib``, ``tsu_typical.lib`` and the lane's
     - Timing views at SS, FF and TT, each written with one corner loaded and without an
       input driver
   * - ``tsu.v``, ``tsu_lane.v``
     - Routed netlists, without fill
   * - ``tsu.spef``, ``tsu_lane.spef``
     - Extracted parasitics of each level's own wires
   * - ``tsu.def``, ``tsu_lane.def``
     - Routed layouts
   * - ``tsu.func.sdc``, ``tsu.shift.sdc`` and the lane's
     - Constraints by mode
   * - ``htree.tcl``, ``tap_arrivals.txt``
     - The H-tree script and the table of tap arrivals at SS and FF
   * - ``flat_timing.tsv``
     - Timing across both levels in both modes at SS and FF

The timing views rest on the SRAMs' typical-only Liberty with a 10% derate, so paths at
the SRAM pins are estimates.

Placement and pins
------------------

The block is about 2:1. The read port is on the west edge, on M4 and M6, for the HBM
controller that abuts it. The query and result streams are on the east edge, on M4 and
M6. ``clk`` is on M7 at the centre of the north edge, and ``clk_reg``, the resets,
``reg_*`` and the scan ports are on M3, M5 and M7 beside it. The block routes signals on M1
to M7 and closes them over its whole area, so you route over it on M8 and M9 only.

The supplies are ``VDD`` and ``VSS`` on M9 straps of 1.6 µm, a pair every 5.2 µm, over M8
straps of the same size. The IR analysis assumes bumps on a 50 µm grid centred on the
block, ``VDD`` and ``VSS`` in a checkerboard, each with a 16 µm pad on M9 that covers
three straps of its rail, and feeds the grid at the M8 to M9 vias under each pad. If your
bump map differs, rerun ``make bump-sources`` on it, then the sign-off IR check and
``make ir-spread``. The drop budget of 2% per rail is shared as 0.5% inside a lane and
1.5% in the block's grid, so the chip's grid above the bumps is not part of it. The
block's drop is judged by ``make ir-spread``, which draws each lane's power over the via
stacks on its pins, because the sign-off check draws it at one node (see the plan's
section on IR drop).

Clocks
------

``clk`` comes from the chip's clock tree at 1.0 GHz. The block's own H-tree takes it on
M6 and M7 to twelve matched taps, one at each lane's clock pin and four in the spine.
From the pin, the latest flop or SRAM clock pin is reached after at most 595 ps at SS.
Balance your tree to the figures in ``tap_arrivals.txt`` and in the README.

``clk_reg`` is asynchronous to ``clk`` and must run at no less than one twentieth of its
frequency (50 MHz at a 1.0 GHz ``clk``), because the core reset is held for 64 ``clk``
cycles and the register side must see it. The design is timed at 100 MHz.

Port budgets
------------

The constraints give each port's budget from the mean clock arrival at the block's port
registers. The read port has 400 ps, the query and result streams 500 ps, and the
register port 4.5 ns, for the external logic on each side. The lane's own budgets are in
the plan, under "Lane port budgets".

Resets and the memory side
--------------------------

Both resets are asynchronous and active low, and a pulse of 1 ns or longer is caught.
The outputs are undefined from power-on until the internal resets are asserted, at the
third ``clk`` edge and the second ``clk_reg`` edge after the pins fall, so hold your side
of each port off or ignore it until then. After a core reset the ports open at the
67th ``clk`` edge after the pin is sampled high.

The memory side need not be reset with the block's core. After a core reset the unit
issues no read and drops returning beats until 1,024 cycles in a row pass without a
read-data beat. Your memory must therefore not leave 1,024 cycles or more without a beat
while reads issued before a core reset are outstanding.

Test
----

``scan_en`` shifts 40 chains: chains 0 to 31 in the lanes (four per lane), 32 to 38 in the
spine's ``clk`` domain, and 39 in its ``clk_reg`` domain. Drive both clocks in phase at
100 MHz during shift, with ``test_mode`` at 1, which holds both internal resets off. The
kit's scan flop has only an inverted output, so a chain inverts what it shifts when it
holds an odd number of flops. The scan shift simulation (``make check-scan-top``) shows
the polarity of each chain.
