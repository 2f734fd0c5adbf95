lane-route-2: the lane routed from M2
=====================================

Run lane-signoff-1 found one DRC marker in the lane (V0.M1.AUX.3 at 47.60, 53.87 µm). It was a
V0 cut under a short M1 wire that the router had laid past a gate contact, and the cut
and its wire differed in width. The router's check does not apply that rule. The
detailed route now starts at M2 (``min_routing_layer`` in the lane's settings) and
reaches M1 pins through vias only, which removes all M1 wires laid by the router.

``make finish-lane views-lane eq-lane check-floorplan-lane measure-lane`` ran at commit
ebbdbb2 on eight threads, in about four and a half minutes from synthesis to views. The
same command on the lane's unchanged RTL at commit 118d3f8 reproduced all figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-1 (M1 to M5)
     - lane-route-2 (M2 to M5)
   * - Setup WNS at SS, placed / tree / global route / final
     - +95.7 / +96.4 / n/a / +73.6 ps
     - +95.7 / +96.4 / +69.1 / +72.0 ps
   * - Hold, final
     - +3.1 ps
     - +3.2 ps
   * - Global-route overflow after repair
     - 1 to 2 tracks
     - 2 tracks
   * - Router DRC, routed and filled
     - 0
     - 0
   * - Insertion SS / FF
     - 238.0 / 143.9 ps
     - 238.1 / 144.3 ps
   * - Skew SS / FF
     - 16.8 / 15.2 ps
     - 16.4 / 15.8 ps
   * - Hold buffers, SLVT, utilization
     - 7.20%, 1.20%, 58.5%
     - 7.20%, 1.20%, 58.5%

Setup lost 1.6 ps. The DRC result of the new layout is in run lane-signoff-2.
