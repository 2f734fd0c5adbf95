slew-1: the slew misses on the net of ``_26621_``
=================================================

Run signoff-1 failed slew at SS in both modes: six pins over the 320 ps limit, the worst
``max_cap35218/A`` at 367.6 ps, all on the net ``_11291_`` that the inverter ``_26621_``
(INVx1) drives. The flow's limit report of the routed top listed none.

The two extractions were compared on that net first, on the routed top of run signoff-1.
The flow extracts with the PDK's rules and the same cut resistances as sign-off, and its wire
is the heavier one:

.. list-table::
   :header-rows: 1

   * - Net ``_11291_``
     - Flow (``8_final.spef``)
     - Sign-off (``SS.spef``)
   * - Wire capacitance (ground and coupling)
     - 30.12 fF
     - 25.99 fF
   * - Resistance
     - 4,644.8 Ω
     - 4,675.7 Ω
   * - Load on ``_26621_/Y``
     - 32.2 to 33.0 fF
     - 28.0 to 28.8 fF
   * - ``max_cap35218/A`` with ``test_mode`` held by case analysis
     - 57.0 ps
     - 58.4 ps
   * - ``max_cap35218/A`` with ``test_mode`` free
     - 416.0 ps
     - 367.4 ps

The extractions are not the cause. ``_26621_`` inverts ``test_mode``, which both modes'
constraints hold constant. The flow's timer therefore saw no transition on the net, and
neither repair nor the flow's limit report looked at it. Sign-off's timer reports the slew of such a
net all the same. The top's route stage already freed ``scan_en`` for repair after run
top-signoff-2. It now frees both test controls (``test_controls`` in the top's settings)
for ``repair_design`` at global route and for the limit reports of the route and finish
stages. A slew margin could not have reached the net, since the timer saw no slew there.

A scripted ECO stage, ``make eco-top``, was written for what the flow might still leave.
It reads the routed top with sign-off's parasitics of each corner, repairs slew, load and
fanout with the test controls free, legalizes only the changed cells, reroutes the touched
nets and writes ``8_1_eco`` with its GDS. On a copy of the routed top of run signoff-1 it
resized ``_26621_`` to SLVT and added one buffer (three nets rerouted, 0 router DRC):

.. list-table::
   :header-rows: 1

   * - After the ECO
     - Flow extraction
     - Sign-off's extraction, scratch session
   * - ``_11291_`` wire C and R
     - 12.72 fF, 2,027 Ω
     - 11.08 fF, 2,049 Ω
   * - Worst pin on ``_11291_``
     - 179.3 ps
     - 161.9 ps
   * - Slew, capacitance or fanout misses in the design
     - 0
     - 0
   * - Setup SS, hold SS and FF
     - +45.0, +27.6, +8.6 ps
     - +52.1, +29.2, +7.9 ps

With the route stage changed, the rebuilt top of run signoff-2 had no slew miss in sign-off,
and the ECO stage is therefore not part of ``make signoff``. Run on that top with its sign-off
parasitics, the stage found no miss on sign-off's wires but still added six buffers, and the
flow's extraction of the result showed one pin at 320.4 ps against the limit of 320 ps.
No sign-off run judged that output, and the stage should leave a design without misses
alone.
