top-place-2: the top with the flat lane and the pulled result path
==================================================================

``make place-top congestion-top`` ran at commit 2d1b0cf, on the placed lane's views and
four threads.

.. code-block:: text

   floorplan: lane 174.528 x 129.600 um
   floorplan: die 733.104 x 367.200 um, channels 11.664 um, strip 106.920 um from y 130.680
   floorplan: 585 ports on the west edge, 437 on the east edge, 168 on the north edge
   scan swap: 9771 flops swapped, 15 kept
   place: worst slack -28.7 ps, TNS -107.1 ps at the slow corner
   place: worst slack into lanes 106.3 ps
   place: worst slack out of lanes 167.4 ps
   congestion: 352 tracks of overflow, 0.0% of the die above capacity
   congestion: worst slack -3.3 ps, TNS -3.3 ps on global routes

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Lane
     - 157.248 x 142.560 um
     - 174.528 x 129.600 um
   * - Strip
     - 46.44 um
     - 106.92 um
   * - Spine cells at synthesis
     - 34,163
     - 24,482
   * - Placed WNS / TNS
     - -127.8 / -3,590 ps
     - -28.7 / -107.1 ps
   * - Global-route overflow
     - 641,559 tracks (11.8%)
     - 352 tracks (0.0%)
   * - WNS on global routes
     - -841 ps
     - -3.3 ps

The 15 flops left unswapped are the reset synchronizers and the register-domain
crossing's synchronizers. The remaining placed violator is the node arbiter's queue
select, which moved between -36 and +56 ps over trial placements of the same netlist.
It is within the 50 ps that the placement stage is held to, and the clock tree stage
repairs it with real clocks.
