ir-4: stacks across the bus bands, judged at the landing points
================================================================

Release 1.0 kept every via stack off the return band over ``u_lane0`` to ``u_lane3`` and the
run band over ``u_lane5`` to ``u_lane7``. The sign-off IR check read 2.254% (``VDD``) and
2.306% (``VSS``) at the top, and neither the lane's check, which fed its M5 pins as ideal
sources, nor ``make ir-spread``, which drew each lane's current in equal parts at its
stacks, counted the M5 of the pins under the bands.

Change
------

- The landing points became a contract in lane coordinates (``flow/scripts/landing_points.py``,
  ``signoff/tsu_lane.landing.toml``): 40 pins a rail, 24 rows a rail every 5.2 µm, ``VDD``
  rows from y = 6.34 µm and ``VSS`` rows from 3.74 µm. The lane's sign-off IR is fed there
  alone.
- The top's power stage no longer blocks the bands, so a stack lands under every M8 strap,
  and it places the M8 straps on the contracted rows (offset 2.14 µm in place of 1.3 µm).
  The bump feed points were written again for the moved straps.
- ``make ir-spread`` draws at each landing the current that the lane's run puts through it.

The top was built from commit 5c44711 (``make finish-top``, 8 threads) and judged with
``signoff run signoff/tsu.toml --only power,ir``. The lane was judged with ``signoff run
signoff/tsu_lane.toml --only power,ir`` on its routed database of the same build.

Lane share
----------

The "before" column feeds the lane at release 1.0's landings, read from its routed DEF: in
a top-row band lane the first ``VDD`` row lay 41.9 µm and the first ``VSS`` row 39.3 µm from
the pin edge, and in a bottom-row band lane 27.98 µm and 25.38 µm (scratch configurations
with the same limits and these sources). ``u_lane3`` and ``u_lane5``, half under a band, were
not run in that form, and ``u_lane4`` had nearly every row.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Before, ``VDD``
     - Before, ``VSS``
     - After, ``VDD``
     - After, ``VSS``
   * - ``u_lane0`` to ``u_lane2`` (return band)
     - 1.526% (10.7 mV)
     - 1.380% (9.66 mV)
     - 0.322% (2.26 mV)
     - 0.312% (2.18 mV)
   * - ``u_lane6``, ``u_lane7`` (run band)
     - 0.854% (5.98 mV)
     - 0.744% (5.21 mV)
     - 0.322%
     - 0.312%
   * - Share
     - 0.5%
     - 0.5%
     - 0.5%
     - 0.5%

The worst places before were the clock pins of the level and node-buffer SRAMs next to the
pin edge (``u_walk.u_level_0`` at (86.292, 2.43) and ``u_nodebuf.u_lo`` at (86.238, 2.7)).
After the change the worst place is ``clkbuf_3_0_0_clk`` at (113.076, 90.45), and the lane
with ideal pins read 0.305% and 0.283% (release 1.0). The lane's 960 landings of each rail
carry 64.93 mA, the lane's whole current, at 0.068 mA on average and 0.54 mA at most
(``VDD`` at (102.252, 99.94)).

Top share
---------

Worst drop of each lane's landings in ``make ir-spread`` (landing currents of the lane run
above, 45.45 mW a lane), and the worst landing inside a band, in lane coordinates:

.. list-table::
   :header-rows: 1

   * - Lane
     - ``VDD`` worst
     - ``VDD`` in the band
     - ``VSS`` worst
     - ``VSS`` in the band
   * - ``u_lane0``
     - 1.132%
     - 0.891% at (15.85, 42.74)
     - 1.132%
     - 0.894% at (158.22, 45.34)
   * - ``u_lane1``
     - 1.170%
     - 0.861% at (158.41, 27.14)
     - 1.045%
     - 0.887% at (158.22, 45.34)
   * - ``u_lane2``
     - 1.282%
     - 0.857% at (158.41, 42.74)
     - 0.899%
     - 0.869% at (15.66, 45.34)
   * - ``u_lane3``
     - 1.210%
     - 0.782% at (15.85, 6.34)
     - 1.039%
     - 0.835% at (15.66, 45.34)
   * - ``u_lane4``
     - 1.134%
     - no band
     - 1.167%
     - no band
   * - ``u_lane5``
     - 1.168%
     - 0.860% at (158.41, 27.14)
     - 1.066%
     - 0.866% at (158.22, 24.54)
   * - ``u_lane6``
     - 1.285%
     - 0.821% at (158.41, 27.14)
     - 0.906%
     - 0.852% at (15.66, 24.54)
   * - ``u_lane7``
     - 1.220%
     - 0.832% at (158.41, 27.14)
     - 1.063%
     - 0.774% at (158.22, 8.94)

The worst landings lie at the far edge of the lanes (y = 120.74 and 123.34 µm), where the
bumps are furthest, not in the bands. Release 1.0 has no comparable figure: its bands had no
stacks, so the landing currents there had no stack to enter, and ``make ir-spread`` now fails
on such a layout.

.. code-block:: text

   ir spread: VDD drop 1.285% (8.992 mV), lanes spread, limit 1.5%: PASS
   ir spread: VSS drop 1.167% (8.171 mV), lanes spread, limit 1.5%: PASS
   Rail     Lane %    Top %    Sum %  Result
   VDD       0.322    1.285    1.607  pass
   VSS       0.312    1.167    1.479  pass

Sign-off check
--------------

.. code-block:: text

   PASS  ir           2 of 4 items passed, 828 s
   drop/VDD: 0.75714 % (at most 1.5), 5.3 mV at clock_column0 (85.644, 184.41)
   drop/VSS: 0.94286 % (at most 1.5), 6.6 mV at clock_column0 (85.644, 184.14)
   note: the power of tsu_lane is only what Liberty and power.macro_mw state, if anything

This run did not judge the lanes. The build folder held no sign-off run of the lane, so the
check took each lane's power from its Liberty, which gives none, and the figures count the
top's own cells alone. The two rows left ``signoff/pending`` on these figures. Release 1.1,
with the lane's run in place, read 2.093% (``VDD``) and 2.173% (``VSS``), and the rows went
back with the reasons given there (see `release-1.1 <release-1.1.rst>`_).

Layout and routing
------------------

The floorplan check finds a stack on all 960 points of each rail in all eight lanes, and it
failed with the first ``VDD`` row of ``u_lane4`` removed. The return band holds its 600
free M6 tracks within 49.41 µm of the pin edge and the run band its 360 within 29.12 µm,
with 48 rows of stack pads across each lane. Global routing overflowed by 646 tracks (665
after repair) against 791 and 788 before, detailed routing and fill ended with 0
violations, and the flow's slack after fill was +34.3 ps at SS. ``make ir-spread-self-test``
failed, as it must, with one bump a rail and with the 1,280 ``VDD`` stacks over the return
band removed.

Not run in this attempt: DRC, LVS and timing in sign-off, which the release run judges.
