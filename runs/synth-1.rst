synth-1: first synthesis of both levels
=======================================

The whole design at full size was synthesized at commit ae5759b with ``make synth`` (and
``make synth-lane COMPARE_WIDTH=2`` for the trial), at the slow corner with LVT cells
first and SLVT where timing needs them, scan-capable flops only, and all registers kept.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - SLVT share
     - Estimated slack (ps)
   * - tsu_lane, COMPARE_WIDTH 4
     - 24,019
     - 7,535
     - 0.9%
     - +6.7
   * - tsu_lane, COMPARE_WIDTH 2
     - 20,431
     - 7,034
     - 1.0%
     - +4.1
   * - spine (tsu with the lanes as blocks)
     - 34,163
     - 16,039
     - 0.5%
     - +1.0

Decision: COMPARE_WIDTH stays at 4. At 24,019 cells it is nearest the estimate of about
26,000 a lane, and width 2 saves only 3,600 cells while it halves the compare rate.

The spine is about twice its estimate of 16,000 cells. The difference is storage the
estimate did not count: a result queue of eight 130-bit beats and a request queue of
eight 38-bit entries for each lane, which keep a lone lane at the full port and stream
rates across the column stages (about 10,800 flops), the outstanding-read table (512 flops)
and the 512-bit return bus stages. Nothing was cut or padded. About a third of the cells at
both levels are inverters, because the PDK's flops have only an inverted output and each
register keeps its polarity for equivalence.

Worst estimated paths:

- tsu_lane: ``u_walk.fetched[0]`` to ``u_walk.open_index[31]``, slot search and index
  increment, +6.7 ps.
- spine: the synchronized core reset to ``m_axi_arvalid`` through the reset gate, +1.0 ps,
  and ``u_result_merge.waiting`` to the outgoing beat register, +1.9 ps.

The spine's reset gate on the output ports is the first candidate for a local copy of the
synchronized reset near each edge, once the clock tree shows the real arrival.
