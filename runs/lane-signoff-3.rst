lane-signoff-3: the lane signs off
==================================

``signoff run signoff/tsu_lane.toml -j 8 --record`` at commit bb85ec0, on the lane of run
lane-route-2 with the testbench of commit 9da47d8 (power-on transfers ignored until the first
internal reset), 26 minutes. It wrote the lane's figures to ``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack SS / TT / FF
     - +93.8 / +353.8 / +408.6 ps
   * - Hold slack FF / TT / SS
     - +3.6 / +9.7 / +19.8 ps
   * - Shift-mode setup and hold, SS
     - +6,758.2 ps, +19.8 ps
   * - Clock latency SS, skew, clock slew, port skew
     - 231.5 ps, 16.8 ps, 32.6 ps, 7.2 ps
   * - Static IR drop
     - 0.31% (2.1 mV) fed over the lane's 40 M5 pins of each rail, limit 0.6%
   * - Power on the workload
     - 45.5 mW, of which 39.0 mW the six SRAMs at the specification's IR-analysis figures
   * - Coverage, lines and branches; mutants, all and control
     - 100%, 100%; 90%, 90%
   * - DRC markers judged
     - 0, with 21,330 markers in 9 rules that stock blocks break too
   * - Gate-level runs
     - 22 of 22, from three random start states and from all ones

Not judged by this run: the drc check's deck ran on 47 of the lane's 234 windows, as the
command samples them, and a marker in another window would not show. The SRAMs have no
layout and are taken as their LEF pins. Their power and timing rest on their typical-only
views, and the power, IR and SRAM timing figures are therefore estimates.
