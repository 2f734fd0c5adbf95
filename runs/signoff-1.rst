signoff-1: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_OPTIONS="-j 12 --record"`` in a new clone of commit 53f581e with an
empty build folder. The lane and top builds of the same clone had been made first, by
their separate targets at commit e343a9a, whose later commits change only the sign-off
options and ``signoff/pending``. ``make signoff`` found them current and went on. The
lane's sign-off took about 22 minutes, the top's about 66, some 40 of them in its drc
check.

Steps and verdicts:

.. code-block:: text

   finish-lane views-lane eq-lane                    pass (layout identical to run lane-route-2)
   check-floorplan-lane, measure-lane, self-test     PASS
   signoff run signoff/tsu_lane.toml                 SIGNOFF PASS tsu_lane: 27 passed
   finish-top eq-top                                 pass
   check-floorplan-top and its self-test             PASS, 5 of 5 broken copies caught
   taps-top-routed                                   PASS, spread 19.4 ps SS, 13.0 ps FF
   taps-top-self-test                                fails on a 1 ps limit, as it must
   hold-top-routed                                   PASS, 9,181 hold buffers, 8.08%; SLVT 12.87%
   hold-top-self-test                                fails on limits of 1% and 0.01%, as it must
   flat-timing                                       PASS in both modes at SS and FF
   checks                                            reset, reset pins, node return, scan shift of
                                                     both levels and their self-tests: PASS
   signoff run signoff/tsu.toml                      SIGNOFF FAIL tsu: 26 passed; failed: drc,
                                                     electrical; open: ir
   ir-share                                          FAIL, top 12.663% (VDD), 12.039% (VSS)
   ir-share-self-test                                fails on both bad reports, as it must
   make signoff: FAIL in signoff --record make ir-share

The top's checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   11 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 5 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 6 pins over; worst max_cap35218/A 0.3676 ns (at most 0.32), _26622_/A 0.3632 ns (at most 0.32)
   FAIL  drc          3 of 5 items passed
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (453.09, 6.83) in tsu, (453.12, 6.83) in tsu
           fail rule/M6.W.2: 733 of 'Max. vertical width of M6 : 640nm' at (125.28, 178.20) in tsu, (125.47, 181.40) in tsu, ...
           note: the deck ran on 548 of the die's 2738 windows; --seed draws others
           note: 177212 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 12.663 % (at most 1.4), 88.6 mV at u_lane6 (459.516, 65.88)
           fail drop/VSS: 12.039 % (at most 1.4), 84.3 mV at u_lane7 (645.516, 65.878)

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Value
   * - Setup slack SS / TT / FF
     - +64.8 / +175.1 / +233.0 ps
   * - Hold slack FF / TT / SS
     - +7.9 / +15.0 / +29.2 ps
   * - Clock latency SS, skew, clock slew, port skew
     - 484.5 ps (mean), 70.5 ps, 35.2 ps, 48.3 ps
   * - Power on the workload
     - 389.5 mW, each lane at the lane run's 45.45 mW
   * - Static IR drop
     - 12.663% (VDD), 12.039% (VSS), open
   * - Judged DRC markers
     - 735 (733 M6.W.2, 2 M4.S.2) in the 548 windows that the deck ran on

Causes:

- Slew: the inverter ``_26621_`` (INVx1) drives five loads, one of them a buffer that the
  route stage's repair added, and the sign-off extraction gives its net 361 to 368 ps. A slew
  report of the router on the routed top, with its extraction and ``scan_en`` free,
  listed no pin over the limit. The two ``scan_en`` pins of run top-signoff-2 are gone. An ECO round
  on the routed top, with the sign-off command's parasitics read back, is the fix.
- M6.W.2: at (125.28, 178.20) and the other markers the M5 straps of the strip meet the
  1.6 µm M8 straps, and the M5 to M8 via stack lands on M6 with a pad as tall as the M8
  strap, over the deck's 0.64 µm maximum width for M6. The router's check does not apply
  that rule. The stacks need arrays of at most 0.64 µm on M6, or narrower M8 straps.
- M4.S.2: two markers inside ``u_lane6``, the mirrored lane in the third column of the
  bottom row, were not diagnosed.
- IR drop: as in run top-signoff-2. Run ir-1 tried a stronger M9.

The run wrote the top's figures to ``runs/signoff.csv``. All misses are in
``signoff/pending``.
