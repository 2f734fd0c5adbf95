lane-route-1: the lane through clock tree, routing, GDS and views
=================================================================

``make views-lane measure-lane`` at commit 2d1b0cf (the RTL with the pulled result port)
took the lane from synthesis to a routed, filled database, a merged GDS, its LEF and
Liberty views at the slow, fast and typical corners, and the project's clock and area
measurements, in about six minutes (eight threads from the clock tree on).

.. code-block:: text

   floorplan: die 174.528 x 129.600 um, core 173.448 x 125.280 um, utilization 52.9%
   place: worst slack 95.7 ps, TNS 0.0 ps at the slow corner
   cts: worst slack 96.4 ps, TNS 0.0 ps, worst hold 5.5 ps
   route: global route overflow 1 tracks
   route: 0 DRC violations after detailed route
   finish: 0 DRC violations with fill
   finish: worst slack 73.6 ps, TNS 0.0 ps, worst hold 3.1 ps
   insertion SS: 238.0 ps at u_compare.s3_tag[3][8]$_DFF_P_/CLK, limit 250 ps: PASS
   insertion FF: 143.9 ps at u_walk.write_count[6]$_DFFE_PP_/CLK, limit 250 ps: PASS
   skew SS: 16.8 ps, skew FF: 15.2 ps, limit 100 ps: PASS
   lead SS: 53.8 to 57.0 ps for the six SRAMs, target 50 to 60 ps: PASS
   lead FF: 34.4 to 37.5 ps, target at least 30 ps: PASS
   hold buffers: 5525 cells, 360.3 of 5006.0 um2 of cells, 7.20%, limit under 10%: PASS
   SLVT: 376 of 31327 cells, 1.20%, limit 35%: PASS
   utilization: 58.5% of 21730 um2, sized for 53%, allowed 52 to 59%: PASS

The SRAM clock pins hang on separate branches from the clock port, trimmed at
placement, at global route and again on the extracted routed wires, so that each leads
the flops that drive its inputs by 50 to 60 ps at SS and by at least 30 ps at FF. The
SRAM inputs then need no hold buffers. Most of the 7.2% of hold buffers sit on the input
port registers, whose minimum input delay is 5 ps, and on scan hops between branches.

The global route of the lane left 1 to 2 tracks over capacity where M4 crosses the M5
straps' via stacks. The stage allows 2 and leaves the decision to the detailed route's
check, which ended with 0 violations. That departs from the rule of starting detailed
routing with no overflow, and the cause is in the grid, not the placement.

Timing and the SRAM figures rest on the SRAMs' typical-only Liberty with a 10% derate, and
are therefore estimates. Not run here: the sign-off command's whole run, power and IR drop.
