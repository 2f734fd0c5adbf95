flat-1: timing across both levels on the routed top
===================================================

``make flat-timing`` ran on the routed top of commit ff1f65e (the top's
8_final.v and 8_final.spef) with the routed lane's netlist and SPEF linked into all eight
lane instances, 349,257 cells in all, with one mode and corner a session and about 35 seconds a
session.

.. code-block:: text

   mode   corner  wns_ps  tns_ps  hold_ps  spine_to_lane_setup_ps  spine_to_lane_hold_ps  lane_to_spine_setup_ps  lane_to_spine_hold_ps  unannotated  verdict
   func   slow    50.8    0.0     14.3     66.0                    181.8                  50.8                    104.9                  0            pass
   func   fast    239.1   0.0     3.1      440.4                   70.2                   415.5                   58.2                   0            pass
   shift  slow    4544.9  0.0     -232.8   7213.7                  181.8                  7150.8                  104.9                  0            fail
   shift  fast    4967.7  0.0     -155.3   7540.4                  70.2                   7515.5                  58.2                   0            fail
   flat timing: FAIL

Functional mode meets setup and hold at both corners flat. The worst setup path runs from
a lane's return register through its scan-out to ``scan_out[15]`` (+50.8 ps at SS). The
worst spine-to-lane path is the return bus into ``u_lane4`` (+66.0 ps). The worst hold is
inside a lane, from the compare's node register to a return register on a scan hop
(+3.1 ps at FF).

Shift mode fails hold by 232.8 ps at SS and 155.3 ps at FF. The failing paths are scan
hops between the register clock's flops and the core clock's flops, for example
``u_spine.u_regs.reg_rdata[0]`` (clk_reg) to ``u_spine.u_config_sync.dst_load`` (clk).
The spine's chains were stitched by location alone and pass between the two clock
domains, whose trees differ in insertion by about 250 ps. The fix is in the stitch, which
must keep each chain within one clock domain (the register block's flops on a separate
chain) or put a lockup latch on each hop between domains. Until it lands the miss stands in
signoff/pending.
