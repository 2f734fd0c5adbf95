ir-2 and ir-3: the top's grid above M5 from the current
=======================================================

Run signoff-1 read 12.663% of static drop on ``VDD`` and 12.039% on ``VSS`` at the top,
against the top's share of 1.5%. Two grids built from the derivation in the design plan
(`IR drop <../doc/plan.rst>`_) were judged, each on a separate routed top, together with
the way in which the sign-off check draws a lane's current.

How a lane's current enters the grid
------------------------------------

``python3 flow/scripts/ir_entry.py`` read the check's ``VDD.voltage.csv`` and
``VDD.current.csv`` of run signoff-1. Each lane has one terminal, a node on M1 at its centre,
and the check's network (written out with the solver's SPICE writer in a scratch session)
joins that node by 1 mΩ to the middle of each of the lane's 40 M5 pins of the rail. The whole
lane current is therefore drawn at the pins' midpoints, at y 302.4 µm in the top row and
65.88 µm in the bottom row. It reaches the pins over the via stacks that land on them:

.. code-block:: text

   lane      terminal              volts  stacks  carrying   mA in  largest mA  at
   u_lane0   M1 (87.132, 302.400)  0.6420    160       157   66.46       1.098  (158.412, 289.343)
   u_lane6   M1 (459.516, 65.880)  0.6114    200       199   67.65       1.001  (418.476, 73.343)

Of the 160 stacks of ``u_lane0``, 157 carry current (over 10 µA), the largest 1.098 mA, and
the sum of their currents is 66.5 mA for the lane's 64.9 mA. The stacks stand in four rows,
at y 289.3, 310.9, 332.5 and 354.1 µm, since the rows below lie in the return bus band. On
the pin at x 84.972 µm the check's network has 47.7 Ω of M5 from the stack row at 290.0 µm
to the midpoint and 30.3 Ω from the row at 310.3 µm, carrying 0.848 and 0.893 mA, which is
40.5 and 27.1 mV of the 58 mV drop at the lane's terminal.

The pins are 0.12 µm of M5, 3.86 Ω/µm with the check's 0.463 Ω a square, and each carries
1.6 mA to its midpoint. Each micrometre between the midpoint and the nearest stack costs
6.3 mV, 0.9% of the supply, when the stack feeds it from one side, and half of that from
two. No grid of straps above M5 takes that away, short of a stack at the middle of each pin
of both rails, which is a place where the real lane draws no more current than anywhere
else along its pins. The item stands in ``signoff/pending`` as a fault of the check, and
``make ir-spread`` stands in for it. It uses the same solver (OpenROAD's
``analyze_power_grid``), bumps, resistances and cell power from the check's power report,
with each lane's power drawn in equal parts at the stacks that land on its pins. On the layout and power of run
signoff-1, with the lanes drawn as the check draws them, it reads 12.663% on ``VDD`` at
``u_lane6``, the same as the check, and 9.811% with the lanes spread.

Attempts
--------

The first attempts were judged on the routed top of run signoff-1, its grid rebuilt in a
scratch session with the cell power of that run (``VDD`` only):

.. list-table::
   :header-rows: 1

   * - Grid above M5
     - Check's model
     - Lanes spread
     - Worst place
   * - M8 and M9 1.6 µm at 21.6 µm, stacks of 1.6 µm (signoff-1)
     - 12.663%
     - 9.811%
     - south edge of ``u_lane6``
   * - M8 and M9 1.6 µm at 5.2 µm, stacks of five rows (0.51 µm pads)
     - 3.595%
     - 1.713%
     - north edge of ``u_lane2``
   * - the same with M8 and M9 of 2.0 µm at 6.0 µm and one M7 strap of each rail a gap
     - not run
     - 1.419%
     - north edge of ``u_lane1``
   * - M8 and M9 1.6 µm at 5.2 µm and one M7 strap of each rail a gap
     - not run
     - 1.438%
     - north edge of ``u_lane2``
   * - M8 and M9 1.6 µm at 5.2 µm and two M7 straps of each rail a gap
     - not run
     - 1.271%
     - north edge of ``u_lane2``

A breakdown of the second grid's currents by layer put almost all of the drop in the M8 and
M9 straps, and the worst drops at the north and south edges of the lane rows, which lie
33.6 µm beyond the outer bump rows. Wider M8 and M9 gave little, because the deck's spacing
of 1.0 µm between wide straps caps a rail at a third of a layer and fewer M8 to M9 vias then
fall under each pad. M7 straps over the lanes, which carry the edge current north and south
beside M9, gave the most.

Two of these grids were then built through routing and judged with
``signoff run signoff/tsu.toml --only power,ir`` each in a separate folder, and with
``make ir-spread`` on that run's power report.

ir-2 has M8 and M9 of 1.6 µm at 5.2 µm and stacks of five rows, with no M7 straps (branch
commit 99d23c6). ir-3 adds two M7 straps of each rail in each gap between a lane's pin
pairs, and is the layout of run signoff-2. Both were judged with the lane run's
45.45 mW. The routed grids put three straps of each rail under each pad, nine feed points
a bump, where the scratch re-grids above had two to six, and their figures are therefore
lower than the scratch ones:

.. list-table::
   :header-rows: 1

   * - Run
     - Check, VDD
     - Check, VSS
     - Spread, VDD
     - Spread, VSS
     - Router DRC, setup, hold FF
   * - signoff-1
     - 12.663%
     - 12.039%
     - 9.811%
     - not run
     - 0, +42.9 ps, +8.8 ps
   * - ir-2
     - 2.509%
     - 2.656%
     - 1.036%
     - 1.283%
     - 0, +25.8 ps, +5.9 ps
   * - ir-3
     - 2.254%
     - 2.306%
     - 0.813%
     - 0.987%
     - 0, +23.6 ps, +8.3 ps

In ir-3 the check's output files show the same pattern. ``u_lane2``'s terminal reads
0.6842 V (15.8 mV, the check's worst), and of its 680 stacks the largest carries 0.740 mA
at y 300.243 µm, in the stack row 2.16 µm below the pin midpoints at 302.4 µm. In the bottom
row a stack row lies 0.32 µm from the midpoints at 65.88 µm, and those lanes' terminals read
11.4 mV. With the lanes spread, the worst drop of ir-3 is at a spine clock buffer
(``clock_column0``, 0.813% on ``VDD`` and 0.987% on ``VSS``), and the worst at a lane's stack
is 0.807% on ``VDD``.

Building ir-3 took two more rounds. pdngen ran the lanes' M7 straps across the strip and
over the lanes' edges, where they met the M7 pads of the spine's stacks (196 router
markers), and it ran M5 ends 9 nm past the die. The power stage now cuts the straps back
0.3 µm inside each lane with their vias and pins, and trims the M5 ends. Trimming M8 and M9
as well broke the grid's pins (282 markers), and those keep their length.

What was not checked: the spread model's figure at each lane rests on the lanes drawing
their current evenly over their stacks, which the lane's grid (0.31% in run
signoff-1, fed over the same pins) makes plausible but does not prove.
