top-route-2: the router's noise repairs at the top, chains by clock, buffered inputs
=====================================================================================

Three changes followed run top-signoff-1, and the top was taken through GDS again on the
RTL of commit ff1f65e with the flow of commit ebbdbb2, eight threads.

The first attempt at this run kept the router's default repairs at global route. The
router then also buffered nets against coupling noise, which no limit of the
specification asks for. It put 16,755 buffers into the spine strip, and the global route's
overflow rose from 747 to about 1,100 tracks. The stop was made before detailed routing.
The top's placement, clock tree and routing stages now turn those repairs off, and keep
the repairs of slew, capacitance, fanout, setup and hold.

The spine's scan chains are now stitched within one clock. Chains 32 to 38 hold the
``clk`` flops and chain 39 the 143 ``clk_reg`` flops, and the shift constraints put
chain 39's pins on the register clock. Placement puts a buffer on each input that reaches
logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-2
   * - Global-route overflow, before and after repair
     - 776, 707
     - 720, 663
   * - Setup WNS at SS, final
     - +38.0 ps
     - +27.0 ps
   * - Hold at SS / FF, final
     - +27.8 / +8.5 ps
     - +16.1 / +8.3 ps
   * - Router DRC with fill
     - 0
     - 0
   * - Tap spread SS / FF
     - 19.0 / 12.1 ps
     - 18.8 / 11.7 ps
   * - Insertion SS / FF
     - 536.3 / 329.2 ps
     - 530.9 / 326.4 ps
   * - Skew SS / FF
     - 70.2 ps at SS
     - 63.9 / 37.6 ps

The floorplan check of the placed top passed with 8 chains of 143 to 1,376 flops, and its
self-test caught each of its 4 broken copies. No sign-off run was made on this layout,
because the RTL changed next (run top-route-3).
