spares-1: spare cells in both levels and VERSION in metal
========================================================

This record covers the rounds of the three release 1.4 stages in the working tree on top of
commit 3dc6ef4: ``make spares-lane``, ``make spares-top`` and ``make eco-version``, each
judged by its own lines, by the route check (``flow/scripts/eco_routes.py``) and by the
equivalence proofs. The base stages were rebuilt first from the committed files, and their
DEFs kept their released checksums: the lane's ``8_final`` cb0cc91242afc7b1, ``9_errors``
c15c6ae727ecd286 and ``10_status`` d6116fd17fe7e0ee. The whole sign-off runs of the final
stages are recorded in runs/record-1.4.rst.

Lane spares
-----------

The lane stage placed 560 spares in 35 groups at a pitch of 24.5 µm, removed the 578 fill
cells under them and routed the 70 tie nets with the wires of the 33,388 other nets held:

.. code-block:: text

   spares: nearest group from 31327 cells: median 9.7 um, 99% within 17.0 um, worst 20.6 um
   spares: 33388 neighbouring nets held with 773081 shapes while 70 nets are routed
   spares: 0 router DRC markers after routing 70 tie nets
   spares: 0 DRC violations with fill
   spares: worst slack 72.0 ps, worst hold 3.3 ps

The route check finds 70 new nets and 0 rewired. The GDS XOR against release 1.1 first failed
on the gate and V0 layers in slivers up to 9 nm tall just outside the outlines of added fill
cells, since a cell's gate and V0 shapes overhang its outline at the row edges. The allowed
boxes are now the outlines grown by 10 nm, and the XOR passes.

The spared lane's LEF equals release 1.1's byte for byte, and its timing models have the same
1,952 arcs and 4,512 tables. Values moved where the tie wires run beside other nets: 250 nets
gained more than 0.05 fF, at most 0.75 fF (``ret_data[89]``, 5.06 to 5.80 fF of pin load), and
the largest arc change is the clock-to-output of ``req_slot[5]``:

.. code-block:: text

   lib compare: tsu_lane_slow.lib: 1952 arcs and 4512 tables in both, largest change 3.200 ps
     at ('req_slot[5]', 0, 'clk', 'rising_edge', None, None, 'cell_fall'), pin loads within
     0.7483 fF, slew limits within 0.388 ps

This is far inside the lane's boundary margins (+117.5 and +162.8 ps setup, +82.0 and
+56.1 ps hold), and the spared top is timed and signed off on the spared lane's own views.

Top spares
----------

The top stage placed 582 spares in 33 regular groups and 3 register-port groups. Its first
round held only the nets whose wires lay within the spares' bounding box, and the route check
failed:

.. code-block:: text

   eco routes: 72 new nets, 0 nets with changed connections, 0 removed, 57581 kept, of which 119 rewired

The router had routed again nets outside that window, such as ``net11966``, whose M2 trunk
moved by one track. The held-routing procedure now holds every net with a wire, and the
second round gave 0 rewired nets with 57,234 nets held. The stage left the top's timing as it
was (worst setup 31.1 ps and hold 3.6 ps at the stage's own extraction, as for ``10_status``).
``make eq-spares`` proves ``11_spares.v`` equal to the release 1.3 RTL.

VERSION
-------

The first round of ``make eco-version`` built the select from ``steady_n`` of the register
reset synchronizer alone. The stage's own lines were clean (0 cells changed, 0 rewired, 0 DRC),
but ``make eq-version`` failed:

.. code-block:: text

   Found difference for PO: reg_rdata[2] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

The read-data registers see the reset as ``rst_sync_n``, which is ``steady_n`` or ``test_mode``,
so with ``test_mode`` high and ``steady_n`` low the RTL loads VERSION while that select stayed
0. Synthesis made the asserted reset an AND of the QN of ``steady_n`` with the inverted
``test_mode``, and the stage now takes the output of that gate (``_11293_``) as the reset term.
The second round is equivalent to the RTL with all three patches:

.. code-block:: text

   version: register reset taken from _11293_, asserted when steady_n and test_mode are low
   version: 16 terms must be 0 and 4 must be 1
   version: 57264 neighbouring nets held with 1308005 shapes while 80 nets are routed
   version: 0 cells added, removed, moved or resized
   equivalence: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First round
     - Final round
   * - Top spare stage, rewired nets
     - 119
     - 0
   * - Lane GDS XOR against release 1.1
     - FAIL on gate and V0 slivers
     - PASS
   * - ``make eq-version``
     - NOT-EQUIVALENT at ``reg_rdata[2]``
     - PASS

Not checked here
----------------

Sign-off of the three stages and the bench of the version copy are recorded in
runs/record-1.4.rst.
