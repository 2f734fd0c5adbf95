eco-errors-1: the ERRORS register on the routed top of release 1.1
===================================================================

``make eco-errors`` adds ERRORS to ``8_final.odb`` of release 1.1 and writes ``9_errors``.
This record covers the rounds of the stage in the working tree from commit 8251975 to commit
d529d4f, each judged by the stage's own lines and, from the fourth round on, by sign-off of
``tsu_errors`` with ``--only`` in folders of their own. The release run of the final stage is
runs/release-1.2.rst.

Rounds
------

The first round seeded each new cell at the mean of all its connections. Global signals
(``test_mode``, the core reset copies) pulled the counter to x = 390 to 440 µm, 250 µm west of
the result merge's output register, and 125 of 239 cells landed more than 20 µm from their
seed. Repair then added 428 cells, and 227 frozen cells moved by a site or two although they
were held with ``set_dont_touch``:

.. code-block:: text

   eco errors: 667 cells added, 227 moved, 0 removed, 701 nets rerouted
   DEBUG moved before repair 0
   DEBUG moved after repair 227

The frozen cells are now locked around repair as well as around legalization, nets wider
than 16 loads are left out of the seeds, and each new register is put beside the frozen cells
of its unit (the count beside ``out_*`` of the result merge, the copy's bits beside its
frozen bits). No frozen cell has moved since.

The counter's first path started at ``m_axis_result_tready``, whose input delay is 500 ps,
and ran through the 16-bit saturating adder: -665.7 ps before repair. The RTL patch now
registers the records taken in a cycle (``errors_taken_q``, two flops) ahead of the adder,
which the specification allows, since a read is up to ten ``clk_reg`` cycles old. The worst
path before repair went to -163.9 ps and the patch to 335 cells.

The new registers first hung on the nearest frozen leaves, at most four on each. That moved
those leaves' arrivals, and the flow's FF hold fell from +9.1 to +6.9 ps on a frozen
``reg_rdata`` scan hop. Each unit's new registers of one clock now take a leaf buffer of
their own, a copy of the nearest ungated leaf on the same parent, and FF hold is +9.1 ps
again.

Repair on placement estimates reads the frozen routes badly and stopped at the counter's
own loop, which came out at -46.1 ps once routed. A second repair on the extracted wires,
with a 45 ps setup margin, followed by routing of the nets that it changed, brought the
stage's worst slack back to +22.5 ps, a frozen path.

Sign-off of the fourth round failed on parasitics (110 nets read as partial), slew (4 pins,
up to 524 ps), one port without its buffer and one shift hold hop of -1.4 ps at SS from
``error_count[1]`` to a frozen flop. The new registers had been named with plain bit indices,
which readers of the DEF take as bus bits, while the frozen ones carry escaped indices. The
names now follow the frozen ones, port inputs are taken after their port buffers, the hold
margin is 15 ps and slew is repaired again on the extracted wires.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1
     - Final
     - Release 1.1
   * - Cells added, moved, removed, resized
     - 667, 227, 0, n/a
     - 250, 0, 0, 0
     - n/a
   * - Nets routed by the stage (sign-off's count)
     - 701
     - 308 (371)
     - n/a
   * - Setup at SS, sign-off
     - n/a
     - +33.8 ps
     - +33.8 ps
   * - Hold at SS and FF, sign-off
     - n/a
     - +15.7 and +8.7 ps
     - +15.4 and +8.0 ps
   * - Hold buffers, ``make hold-top-routed``
     - n/a
     - 6.98%
     - 7.01%
   * - SLVT share of the top's cells
     - n/a
     - 12.43%
     - 12.48%
   * - Tap spread at SS and FF, ``make taps-top-routed``
     - n/a
     - 10.0 and 8.1 ps
     - 10.0 and 8.1 ps

Sign-off of the final round (``--only`` placement, equiv, parasitics, electrical, slack,
frozen, power, clocks, routing, ir, goals) passed all but goals, which lacked the bench's
figure in that partial run:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 167 s
   PASS  slack        39 of 39 items passed, 164 s
   PASS  electrical   13 of 13 items passed, 160 s
   note: nets_rerouted = 371, with no bound

``make eq-errors`` proves ``9_errors.v`` equal to the changed RTL with ``scan_en`` at 0, and
``make check-scan-errors`` shifts all 40 chains (chain 35 at 1,409 flops, chain 39 at 159).

What failed or was not checked
------------------------------

- ``make check-eco-errors`` fails: the router moved the wiring of 63 nets that kept their
  connections, next to the new pins. The stage destroys and routes only the new and touched
  nets, but the router may move neighbours to make room. Holding the other wires, for example
  as special wires in a scratch session, was not tried. The row stands in
  ``signoff/pending``.
- The IR figures of this round are not a result: this build folder had no lane sign-off run
  on the same lane GDS, so the lanes drew no current (``levels`` failed on that in a separate
  partial run). The release run has the lane's own run.
- The picture ``runs/errors_region.png`` shows the 250 cells that the ECO added in red, from
  the result merge (east) to the status copy (west), with the repair buffers along the way.
