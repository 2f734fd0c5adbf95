top-signoff-2: whole sign-off of the top, stopped in its drc check
==================================================================

``signoff run signoff/tsu.toml -j 8 --record`` at commit 2b613d4 on the routed top of run
top-route-4, with the lane's passing run lane-signoff-3 under ``build/signoff/tsu_lane``.
An earlier run, at commit 53df287 on the layout of run top-route-3, was stopped after its crossings
check failed (see run top-route-4). This one was stopped after 35 minutes in its drc
check, which had finished 72 of its 548 windows, so that the next layout could be signed
off in time. Its drc and mutant checks have no result, and it wrote no report.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  electrical   11 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst rebuffer5/A 0.3249 ns (at most 0.32),
                u_spine.u_node_ret.u_stage_middle.data_out[6]$_DFF_P_/SE 0.3205 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 12.663 % (at most 1.4), 88.6 mV at u_lane6 (459.516, 65.88)
           fail drop/VSS: 12.039 % (at most 1.4), 84.3 mV at u_lane7 (645.516, 65.878)
           note: static, with ideal supplies: VDD at the 39 points of power.sources;
                 VSS at the 38 points of power.sources

Slew: both pins are on ``scan_en``'s buffer tree. The functional constraints hold
``scan_en`` at 0. The route stage's repair therefore left the tree alone, and its routed wires
came out over the limit. The route stage now frees ``scan_en`` for its repair of slew,
load and fanout, with a 10% margin (commit e343a9a). On the rebuilt layout the router's
slew report with ``scan_en`` free lists no pin over the limit.

IR drop: the check fed each rail at its bump points (``signoff/tsu.bumps.toml``), and each
lane counted with the 45.45 mW of the lane run. The lowest voltages are the eight lanes'
single nodes at their centres (0.611 to 0.642 V of 0.7 V), and the spine's cells reach
0.6736 V, a drop of 3.8%, with a median of 2.4%. The grid above M5 is the cause. The M8
and M9 straps are 1.6 µm wide at a pitch of 21.6 µm, at 0.4 Ω a square. A bump therefore
feeds its rail at the one M8 to M9 via under its 16 µm pad, and 28 of the 105 bumps lie over no
strap of their rail at all. The check also draws each lane's current at one node at the
lane's centre, which sets the worst figure but not the spine's. A stronger upper grid
(wider M9 straps at a pitch below the pad size, so that each pad covers straps of its
rail, and more M8 to M9 vias under each pad) is the next step. It is not done here, and
the miss stands in ``signoff/pending``.

Power on the workload counted each lane with the lane run's 45.45 mW. Timing passed in
both modes at all three corners (slack, 39 of 39), as did crossings after the fixes of
commit 2b613d4, LVS, the gate-level runs (24 of 24), coverage and the bench check (16 of 16).
