lane-place-1: first placement of the lane
=========================================

``make place-lane`` at commit ae5759b took the lane from synthesis through floorplan,
scan swap, power grid, a first placement, scan stitching and timing-driven placement in
20 seconds on four threads.

.. code-block:: text

   floorplan: cells 3846.1 um2, macros 7628.9 um2
   floorplan: die 157.248 x 142.560 um, core 156.168 x 138.240 um, utilization 53.2%
   floorplan: 999 pins from x 35.79 to 121.44 um, 0.086 um apart
   scan swap: 7535 flops swapped, 0 kept
   scan stitch: chain 0 from scan_in[0] to scan_out[0], 1883 flops
   scan stitch: chain 3 from scan_in[3] to scan_out[3], 1884 flops
   place: worst slack 84.2 ps, TNS 0.0 ps at the slow corner
   place: constraints, endpoints, placement and supplies are clean

The floorplan utilization of 53.2% counts synthesized cells and macros over the core,
which is the specification's measure. Placement adds taps, repair buffers and the scan
flops' extra area, and reads 57%.

Not yet run at this stage: hold (clocks are ideal), routing, and any check of the clock
tree. The same flow and checks run in CI on every landing.
