drc-1: the top's DRC markers and more windows of both levels
============================================================

Run signoff-1 judged 735 DRC markers at the top: 733 of M6.W.2 and 2 of M4.S.2.

M6.W.2 (maximum vertical width of M6, 0.64 µm) marked the M6 pads of the via stacks from
the lanes' M5 pins to the M8 straps, which pdngen drew as tall as the 1.6 µm straps. The
stacks now have at most five rows of cuts (``stack_rows`` in the top's settings), which
gives M6 pads of 0.51 µm. M7's maximum width (M7.W.2, 0.64 µm horizontal) is met by the
stacks' M7 pads (0.12 µm, the lane pin's width) and by the new M7 straps (0.544 µm).

The two M4.S.2 markers at (453.09, 6.83) µm lie inside the lane cell of ``u_lane6``. A VDD
via of the lane's grid, where an M5 strap crosses the last 124 nm of a VDD bar of the west
level SRAM (``u_walk.u_level_0.u_macro``), had a two-cut M4 pad 36 nm from the SRAM's
``addr_in[5]`` pin wire (40 nm required). Each lane holds nine such pairs (``addr_in[5]`` and
eight ``rd_out`` pins), 72 on the die, and the sampled windows of signoff-1 met one of them.
The lane's DRC does not see them, because there the SRAM's LEF bar is drawn over the pad.
At the top the SRAM is an empty cell. The mirrored placement and the die edge play no part.
The lane's power stage now joins the SRAM bars with one cut a crossing (``-max_columns 1``),
which makes the pad 46 nm wide and puts it 65 nm from the pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Seed
     - Windows judged
     - New windows
     - Judged markers
   * - signoff-1
     - tsu
     - default
     - 548 of 2,738
     - earlier GDS
     - 735 (733 M6.W.2, 2 M4.S.2)
   * - signoff-2
     - tsu_lane
     - default
     - 47 of 234
     - 47
     - 0
   * - drc seed 2
     - tsu_lane
     - 2
     - 47 of 234
     - 24
     - 0
   * - drc seed 3
     - tsu_lane
     - 3
     - 47 of 234
     - 18
     - 0
   * - signoff-2
     - tsu
     - default
     - 548 of 2,738
     - 547
     - 0
   * - drc seed 2
     - tsu
     - 2
     - 548 of 2,738
     - 301
     - 0
   * - drc seed 3
     - tsu
     - 3
     - 548 of 2,738
     - 242
     - 0

Each row ran ``signoff run`` with ``--only drc`` (or the whole run) on the level's final GDS,
and "new windows" counts the 10 µm squares of the final GDS that no earlier row of the level
had judged, found from each window's clip (one of signoff-2's 548 top windows could not be
placed that way).

Over the final GDS the lane's three runs judged 89 of its 234 windows and the top's three runs
1,090 of its 2,738, all without a judged marker. The windows of a seed overlap those of
another more than a uniform draw would, and the union therefore grows slowly. The
remaining windows were not judged.

As a diagnostic beside these runs, the deck's rules for M4.S.2, M6.W.2 and M7.W.2 were run
over the whole top GDS in a scratch session. On the GDS of signoff-1 they marked the nine M4.S.2
pairs of the lane cell and 3,910 M6.W.2 shapes, and on the GDS of signoff-2 none of the three rules marked
anything. That run is not part of the project and checks those three rules only.
