lane-signoff-1: first whole sign-off run of the lane
====================================================

``signoff run signoff/tsu_lane.toml -j 6`` ran on the routed lane of run lane-route-1 (commit
2d1b0cf for the design, the configuration as at commit 7173308 less its constant-output
list) and took 40 minutes.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail constant_output: 28 constant outputs not listed under [[allow]] what = "constant_output": res_data[114], ...
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
           perpendicular to the M1 length' at (47.60, 53.87) in tsu_lane; stock blocks have none
   PASS  mutants      2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL tsu_lane (not signed off): 25 passed; failed: structure, drc, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF
     - +93.7 / +351.1 / +406.5 ps
   * - Hold slack, FF / TT / SS
     - +3.1 / +9.0 / +19.0 ps
   * - Clock latency at SS, skew, clock slew at TT
     - 231.5 ps, 16.5 ps, 31.4 ps
   * - Port skew
     - 7.0 ps
   * - Static IR drop
     - 0.30% (2.1 mV), limit 0.6%
   * - Power on the workload
     - 45.4 mW, of which 39.0 mW the six SRAMs at the specification's IR-analysis figures
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants caught, all and control
     - 90%, 90%
   * - Utilization (sign-off's measure)
     - 58.5%
   * - Cells at synthesis
     - 24,158

Causes and what followed:

- structure: the result records' bits 63 to 50 are zero by the format, so 28 lane outputs
  are constant. They are now listed under [[allow]] with that reason.
- drc: one via on M1 is narrower or wider than its wire. The deck ran on 47 of 234
  windows, and the rest of the die may hold more. A scripted ECO stage on the routed
  database is the fix. Until it lands, the item stands in signoff/pending.
- record: runs/signoff.csv does not exist yet. It is written by a run with --record once
  the figures settle.

The timing, power and IR figures rest on the SRAMs' typical-only Liberty and the
specification's SRAM power figures, and are therefore estimates. Six mutants survived
(both mutant thresholds were met), and each is being given a better test.
