order-3: the batch window rebuilt on a new machine, IR tried again
=================================================================

This run rebuilt every stage up to ``13_order`` from an empty build folder on a machine that
had none of the earlier builds, at commit e8c0e8d (whose sources of the layout equal those of
42a6bc0, since e8c0e8d changes the documents and a model docstring alone). It then ran the
spared lane's sign-off, a part run of the top's power and IR checks, the steps that ``make
signoff`` runs after the top's sign-off, and DRC on seeds 2 and 3 of ``order.gds``:

.. code-block:: sh

   make THREADS=8 views-lane finish-lane
   make THREADS=8 eco-status spares-lane views-spares-lane spares-top eco-version eco-order
   signoff run signoff/tsu_lane_spares.toml -j 7
   signoff run signoff/tsu_order.toml --only parasitics,power,ir -j 6 --out <own folder>
   make THREADS=6 eco-top-order check-eco-top-order ORDER_ECO_PARASITICS=<that folder>/parasitics
   make THREADS=6 ir-spread ir-share IR_SPREAD_POWER=<that folder>/power/instances.tsv
   signoff run signoff/tsu_order.toml --only drc --seed 2 (and --seed 3) -j 4 --out <own folders>

The two make calls took 2 min 14 s and 8 min 26 s. Every stage kept the checksum of its
earlier builds:

.. list-table::
   :header-rows: 1

   * - Database
     - Checksum (first 16 hex digits of SHA-256)
     - Earlier record
   * - lane ``8_final.def``
     - cb0cc91242afc7b1
     - release 1.1
   * - ``9_errors.def``
     - c15c6ae727ecd286
     - release 1.2
   * - ``10_status.def``
     - d6116fd17fe7e0ee
     - release 1.3
   * - ``11_spares.def``
     - 084675f1f94e0658
     - record-1.4
   * - ``12_version.def``
     - 911dd94e19949dc4
     - record-1.4
   * - ``13_order.def``
     - a4257dc1bf95c9e4
     - not recorded before; the stage's log lines equal those of run order-1

.. code-block:: text

   eco order: 631 cells added, 0 moved, 0 removed, 907 nets rerouted
   eco order: worst slack 31.1 ps, worst hold 12.2 ps at SS and 3.6 ps at FF

Lane
----

.. code-block:: text

   figures: bench_port_busy_pct=93 bench_cycles=34866 synth_cells=24158 ... power_mw=45.455
     setup_slack_ns=0.093803 hold_slack_ns=0.003735 timed_endpoints=32944
   SIGNOFF PASS tsu_lane_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run took 20 minutes, and its record check passed on all 16 figures.

IR, tried again
---------------

The IR rows of ``tsu_order`` start with 'tool:', and the check was run again with the
sign-off command as installed on this machine (1.6d). It reads as in run order-2:

.. code-block:: text

   PASS  power        4 of 4 items passed, 975 s
   OPEN  ir           0 of 2 items passed, 1909 s
           fail drop/VDD: 2.0931 % (at most 1.5), 14.7 mV at u_lane2 (459.516, 302.4) [open: tool: ...]
           fail drop/VSS: 2.1727 % (at most 1.5), 15.2 mV at u_lane7 (645.516, 65.878) [open: tool: ...]
   figures: power_mw=389.72

The drop is still found at the node to which the check ties each lane's current, the middle
of the lane's M5 pins of the rail, so the rows stay. The project's own checks, with this part
run's power and this run's lane report, give the same shares as before:

.. code-block:: text

   Rail     Lane %    Top %    Sum %  Result
   limit       0.5      1.5        2
   VDD       0.278    1.285    1.563  pass
   VSS       0.312    1.167    1.479  pass

Routing ECO after sign-off
--------------------------

``make eco-top-order`` read the parasitics that the part run extracted from ``13_order``, the
same extraction as a whole run's, and found nothing to repair. ``make check-eco-top-order``
then found the stage unchanged:

.. code-block:: text

   eco: before, on sign-off's wires, worst slack 34.4 ps, TNS 0.0 ps, worst hold 15.3 ps at SS and 7.0 ps at FF
   eco: no violation on sign-off's wires, so the routed top is kept unchanged
   eco: the ECO left the order stage unchanged (a4257dc1bf95c9e4)

The ECO's timer gives 34.4 ps of setup slack where the sign-off command gave 33.3 ps in run
order-2; the sign-off figure is the one of record.

DRC on seeds 2 and 3
--------------------

.. code-block:: text

   (seed 2)
   PASS  drc          3 of 3 items passed, 4527 s
           note: the deck ran on 548 of the die's 2738 windows; --seed draws others
           note: 390049 markers lie in 15 rules that stock blocks break too, and are not judged
   (seed 3)
   PASS  drc          3 of 3 items passed, 4449 s
           note: the deck ran on 548 of the die's 2738 windows; --seed draws others
           note: 398102 markers lie in 15 rules that stock blocks break too, and are not judged

What did not run
----------------

* No whole sign-off run of ``tsu_order`` was made, since no source of the layout changed after
  run order-2. Its figures stay those of run order-2.
* DRC has now run on three seeds of 548 windows each, so at most 1,644 of the die's 2,738
  windows have been checked by the deck. The overlap of the seeds was not counted.
