top-place-1: first placement and global route of the top
=========================================================

``make place-top congestion-top`` on the RTL of commit 1e379da (lanes placed from their
abstract and slow view, spine flat, four threads) placed the top at the planned 2:1
outline and then ran a global route of the whole block.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 663.984 x 332.640 um (2:1)
   * - Lane
     - 157.248 x 142.560 um, channels 11.664 um
   * - Spine strip
     - 46.44 um
   * - Placed WNS / TNS at SS (ideal clocks)
     - -127.8 ps / -3,590 ps
   * - Worst paths into and out of the lanes
     - +176.7 ps and +247.2 ps
   * - Global-route overflow
     - 641,559 tracks, 11.8% of the die over capacity; M2 71% and M4 79% used
   * - WNS on the global routes
     - -841 ps

Cause. The strip holds the whole spine, about 34,000 cells, and its local wiring is about
1.45 m of the 1.8 m of horizontal net span. The return and run buses, which use separate
M6 bands over the lane rows, are a small part. A 46 um strip cannot carry the spine's
local wiring on M1 to M5. The worst placed path is inside the result merge
(``u_result_merge.waiting`` to the outgoing beat register), which selects among eight
per-lane queues in one cycle.

Trials on the same netlist, with scratch lane abstracts of other aspects, read:

.. list-table::
   :header-rows: 1

   * - Outline
     - Lane (um)
     - Strip (um)
     - Overflow (tracks)
     - Die over capacity
     - Placed WNS / TNS (ps)
   * - 2.0:1
     - 157.2 x 142.6
     - 46.4
     - 641,559
     - 11.8%
     - -128 / -3,590
   * - 1.7:1
     - 157.2 x 142.6
     - 104.8
     - 7,244
     - 0.7%
     - -136 / -5,555
   * - 2.0:1
     - 172.8 x 129.6
     - 102.6
     - 20,010
     - 2.1%
     - -67 / -141
   * - 2.0:1
     - 181.4 x 123.1
     - 132.8
     - 4,211
     - 0.3%
     - -388 / -31,499

Fix that followed. The outline stays at the specification's 2:1. The lane is made flatter,
as the plan allows (its aspect is set from trial synthesis), with the level SRAMs moved to
the north between the two SRAM columns, for a strip of about 100 um. The spine's result
path is made leaner, since its per-lane queues are the largest part of its size, and the
merge's select is pipelined. Both are recorded in the next runs.
