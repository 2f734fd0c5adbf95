taps-1: matching the H-tree's western branches
==============================================

Run signoff-1 read a tap spread of 19.4 ps at SS and 13.0 ps at FF against the limit of
20 ps. The western lanes' taps (``u_lane0``, 1, 4 and 5, 253 to 255 ps at SS) and the spine
taps of columns 0 and 1 (264 ps) came later than the eastern lanes (246 ps).

The routed top of signoff-1, re-routed with the project's scripts (it reproduced the spread to
0.1 ps), was read stage by stage on extracted wires at SS:

.. list-table::
   :header-rows: 1

   * - Stage input
     - West
     - East
     - Wire load west and east (of it coupling)
   * - Level-1 repeater
     - 111.2 ps
     - 110.4 ps
     - 13.13 (7.35) and 10.37 (2.82) fF
   * - Level-2 branch buffer
     - 150.6 ps
     - 147.3 ps
     - 28.88 (15.25) and 24.34 (9.72) fF
   * - Column buffers, columns 0 and 1, 2 and 3
     - 195.9, 194.2 ps
     - 187.9, 187.6 ps
     - 12.5 to 13.2 fF each

Three causes added up. The tree script opened its whole M6 corridor once the tree's nets
had their rule. Signal and spine clock nets therefore ran beside the arms at the least
spacing, more of them on the west side. The router had dropped the rule's double width, which M6's
and M7's width tables do not hold, and its double spacing with it. The whole tree was therefore
routed at the least width and spacing. The level-1 repeaters also sat at the x of
columns 1 and 2 in the centre row, which pushed those columns' buffer and spine tap 1.2 µm
apart, so that their spine taps arrived 4.5 ps after those of columns 0 and 3.

The fix is in the tree script and the tree's part of the route stage. The repeaters take the
row above the centre row, the M6 corridor is opened only on five slots of three tracks, and
the route stage turns the rule into the least width with triple spacing, which the router
keeps and which fits only the middle track of a slot. Changing the rule already in the
tree script gave 11.2 ps and 8.2 ps, but moved the estimates before routing far from the
extracted figures (319 ps at the lane pins against 240 ps), broke the placed tap check and
raised the hold buffers to 9.38%. The rule is therefore changed only for routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - After, same grid
     - signoff-2 (new grid)
   * - Tap spread SS, FF
     - 19.4, 13.0 ps
     - 13.4, 10.3 ps
     - 10.9, 9.0 ps
   * - Insertion SS, FF
     - 553.2, 338.3 ps
     - 533.4, 325.7 ps
     - 555.3, 332.8 ps
   * - Skew SS, FF
     - 69.4, 42.2 ps
     - 72.3, 42.4 ps
     - 77.6, 39.1 ps
   * - Router DRC
     - 0
     - 0
     - 0

What remains of the spread is mostly the spine tap against the lanes of its column. The
spine tap is a buffer and a lane pin is the end of a wire, which makes the spine taps about
8.6 ps late at SS and 6.2 ps early at FF. Driving the lane arms from buffers as well would remove
that, and was not tried.
