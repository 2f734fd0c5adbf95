top-route-1: the top routed, filled and streamed
================================================

``make route-top finish-top`` at commit ff1f65e ran on the clock tree of run top-cts-1
with eight threads. The route stage takes about two minutes (detailed route 80 s), the finish
stage 12 s and the GDS merge 20 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Detailed route
     - Final
   * - Setup WNS at SS
     - +30.7 ps
     - +38.2 ps
     - +38.0 ps
   * - TNS
     - 0
     - 0
     - 0
   * - Hold at SS / FF
     - +27.4 / +8.3 ps
     - +27.7 / +8.4 ps
     - +27.8 / +8.5 ps
   * - Overflow
     - 776, then 707 after repair
     -
     -
   * - Router DRC
     -
     - 0
     - 0 with fill

The H-tree nets are routed first on M6 and M7 with their double width and spacing rule.
On extracted wires the taps agree within 19.0 ps at SS (limit 20) and 12.1 ps at FF, the
latest sink is 536.3 ps from the pin at SS and 329.2 ps at FF, and skew is 70.2 ps at SS.
The four western lanes' pins arrive about 9 ps after the eastern ones at SS, because each
column repeater's output runs beside the branch back to its column and the router put the
western pair closer together. Moving the repeaters off the column lines is the next step.

The global route started the detailed route with 707 tracks over capacity, below the
stage's stop limit of 1,000, and the detailed route ended with no violation. The GDS holds the
top cell ``tsu`` with eight instances of the routed lane's layout.
