lane-signoff-2: whole sign-off of the lane routed from M2
=========================================================

Two whole runs of ``signoff run signoff/tsu_lane.toml --record`` were made on the lane of
run lane-route-2.

The first, at commit 118d3f8 with the testbench of commit ebbdbb2, was stopped after its drc
check. The RTL's new reset timing made all testbench runs fail ("m_axi_rready is 0 outside
the core reset"), because that testbench still expected the previous windows. Its drc check
found nothing under the pending row for V0.M1.AUX.3 ("nothing fails under the pending row
... remove the row"). Routing from M2 had therefore cleared the marker of run lane-signoff-1, and the
row was removed.

The second ran at commit 5153220 with the testbench that added the tests of design-review
findings DR-18 to DR-22, on eight jobs, and took 32 minutes (the CI run shared the machine):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        14 of 14 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      0 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL tsu_lane (not signed off): 26 passed; failed: gatesim

All gate-level runs failed from the start state with all flops at 1 ("ERROR in cycle 1:
read of node ffffffff outside every tree") and passed from the three random states. With
both reset edges synchronized, the internal reset is asserted only at edge 3, and until
then the outputs come from the unknown power-on state. The specification now says that
the outputs are undefined until the first internal reset, and the testbench ignores all
transfers before it (commit 9da47d8). Run lane-signoff-3 follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-1
     - lane-signoff-2
   * - Setup slack SS / TT / FF
     - +93.7 / +351.1 / +406.5 ps
     - +93.8 / +353.8 / +408.6 ps
   * - Hold slack FF / TT / SS
     - +3.1 / +9.0 / +19.0 ps
     - +3.6 / +9.7 / +19.8 ps
   * - Clock latency SS, skew, clock slew
     - 231.5 ps, 16.5 ps, 31.4 ps
     - 231.5 ps, 16.8 ps, 32.6 ps
   * - DRC markers judged
     - 1 (V0.M1.AUX.3)
     - 0 (21,330 in 9 rules that stock blocks break too)
   * - Static IR drop
     - 0.30%
     - 0.31% (2.1 mV), limit 0.6%
   * - Power on the workload
     - 45.4 mW
     - 45.5 mW, 39.0 mW of it the SRAMs
   * - Coverage, mutants
     - 100% / 100%, 90%
     - 100% / 100%, 90%

The IR drop is fed over the lane's M5 pins. The top's share is judged at the top.
Timing at the SRAM pins rests on their typical-only Liberty with a 10% derate, and those
figures are therefore estimates.
