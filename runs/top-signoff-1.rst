top-signoff-1: first whole sign-off run of the top
==================================================

``signoff run signoff/tsu.toml -j 8`` on the routed top of run top-route-1 (commit
ff1f65e, the configuration of that commit), started at 10:53. The report lines below are
those it had printed when this record was written. Its mutant check then passed (2 of 2
items). Its drc check was still running, and its result is not recorded here.

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 7 items passed
           fail constant_output: 14 constant outputs not listed: m_axi_araddr[0], ... and 9 more
           fail unread_input: 60 unread inputs not listed: s_axis_query_tdata[113], ... and 55 more
   PASS  design       14 of 14 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 73 crossings with no [[crossing]] entry: rst_n to u_spine.u_core_reset.second, ...
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 7 ports meet logic with no buffer or pad between: m_axi_rid[4], m_axi_rid[6], ...
   FAIL  slack        36 of 39 items passed
           fail hold/shift/SS: -0.2517 ns, u_spine.u_regs.reg_rdata[0]$_DFFE_PP_/QN to u_spine.u_config_sync.dst_load$_DFF_P_/SI
           fail hold/shift/TT: -0.2034 ns
           fail hold/shift/FF: -0.17312 ns
   PASS  corners      11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=workload: %Error: tsu_lane_result.sv:153: Assertion failed in tsu_tb.dut.u_u_lane0.u_result.a_no_overflow
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  mutants      2 of 2 items passed

Causes and what followed:

- structure: the low six address bits are 0 because nodes are 64-byte aligned, record 0
  of a result beat is always present, and bits 63 to 49 of a query record are ignored by
  the format. They are now listed under [[allow]] with those reasons. A run of
  ``--only structure,crossings`` at commit 0184451 then passed both checks (53 constant
  outputs and 60 unread inputs listed, 6 of 6 crossing items).
- crossings: the two reset synchronizers, the commit and status handshakes and their
  held data are now listed, as reset, synchronizer and qualified crossings.
- gatesim: the lanes, simulated as RTL, start from random or all-ones state, and their
  reset arrives through the spine's stages a few cycles after the pin. The result
  FIFO's overflow assertion therefore fired before any reset. The RTL assertions now wait until the
  reset has been seen once (commit 0184451). A run of ``--only gatesim`` then passed 22 of 22.
- slack, shift mode: the spine's scan chains, stitched by location alone, hop between
  register-clock and core-clock flops. The two trees differ by about 250 ps, and those hops
  fail hold in shift. The stitch must keep each chain within one clock domain. Open.
- electrical: seven read-port inputs reach logic without an input buffer. The top's
  placement stage must buffer each input. Open.

The IR check fed the top's grid over its 34 M9 pin shapes and counted the lanes' power
only as their views give it. The top's drop is therefore an estimate, and the feed is
more generous than bumps would be.
