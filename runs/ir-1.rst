ir-1: a wider and denser M9 grid at the top
===========================================

Run top-signoff-2 read 12.663% of static drop on VDD and 12.039% on VSS at the top, against
the top's share of 1.4%. This run tried the first remedy that its report points to, on a
scratch copy of the flow at commit 53f581e that was not committed: M9 straps of 3.2 µm
with 2.2 µm spacing at a 10.8 µm pitch, in place of 1.6 µm at 21.6 µm, so that each 16 µm
bump pad covers a strap of its rail. M8 and all below it stayed as they were.
Placement and the clock tree therefore came out the same, and routing reached 0 router DRC with
setup +39.0 ps. ``make bump-sources`` then found a strap under all 105 bumps (157 feed
points, against 77 bumps before), and ``signoff run --only power,ir`` judged the drop.

.. list-table::
   :header-rows: 1

   * - Grid above M5
     - VDD drop
     - VSS drop
     - Run
   * - M8 and M9 1.6 µm at 21.6 µm
     - 12.663% (88.6 mV) at the centre of ``u_lane6``
     - 12.039% (84.3 mV) at the centre of ``u_lane7``
     - top-signoff-2
   * - M9 3.2 µm at 10.8 µm, M8 as before
     - 6.444% (45.1 mV) at the centre of ``u_lane6``
     - 5.250% (36.7 mV) at the centre of ``u_lane7``
     - this run, lanes at the lane run's 45.45 mW
   * - The same, lanes at their Liberty power alone
     - 1.307% (9.15 mV) at a spine clock buffer
     - 1.303% (9.12 mV)
     - this run, a first pass that did not find the lane's run

The stronger M9 halved the drop, and the spine's 25.7 mW alone already takes 1.3% of
the 1.4% share. The eight lanes draw 364 mW of the block's 389 mW, and the check draws each
lane's current at one node at its centre. The worst drop is therefore there. The next attempts
are a denser M8 with more M8 to M9 vias under each pad, and straps on M6 and M7 over the
lanes where the buses and the H-tree leave room. Neither is done here. The miss stands in
``signoff/pending``. The power figure of the first pass shows why the lane's run must
be found by the top's check. Without it, each lane counted with Liberty's figures alone.
