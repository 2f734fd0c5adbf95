flat-2: timing across both levels on the routed top of run top-route-3
======================================================================

``make flat-timing`` ran on the routed top of run top-route-3 with the routed lane of run
lane-route-2 linked into all eight places, 330,995 cells, with each mode and corner in a
separate session of about 35 seconds.

The first run, at commit f573e95, failed shift-mode hold by 195.9 ps at SS and 134.7 ps
at FF. All failing paths were handshake crossings between the two clocks, which shift
mode times in phase: the request and acknowledge of each handshake unit into its
two-flop synchronizer, and its held word into the register that loads on the
synchronized request. The scan hops between the clocks of run flat-1 were gone, because
the chains now keep to one clock.

.. code-block:: text

   -195.9 u_spine.u_status_sync.acknowledge$_DFF_P_ -> u_spine.u_status_sync.u_acknowledge_sync.meta$_DFF_P_
   -185.6 u_spine.u_config_sync.request$_DFFE_PP_ -> u_spine.u_config_sync.u_request_sync.meta$_DFF_P_
   -162.5 u_spine.u_config_sync.held_data[32]$_DFFE_PP_ -> u_spine.u_config_sync.dst_data[32]$_DFFE_PP_

The shift constraints now drop the hold check on only those three crossings of each
unit and keep all scan inputs checked. The run at commit 41b7934:

.. code-block:: text

   mode   corner  wns_ps  tns_ps  hold_ps  spine_to_lane_setup_ps  spine_to_lane_hold_ps  lane_to_spine_setup_ps  lane_to_spine_hold_ps  unannotated  parasitics  verdict
   func   slow    50.6    0.0     2.5      123.7                   172.8                  126.0                   89.7                   0            all         pass
   func   fast    221.2   0.0     3.2      457.9                   73.5                   422.9                   52.4                   0            all         pass
   shift  slow    4618.9  0.0     2.5      7251.7                  172.8                  7282.4                  89.7                   0            all         pass
   shift  fast    5001.5  0.0     3.2      7557.9                  73.5                   7548.8                  52.4                   0            all         pass
   flat timing: PASS

Worst paths across the lane boundary, functional mode:

.. code-block:: text

   setup SS  +123.7  u_spine.u_node_ret.beat_bank[15]$_DFF_P_ -> u_lane0/ret_data_q[15]$_DFF_P_
   setup SS  +126.0  u_lane0/res_valid$_SDFF_PP0_ -> u_spine.u_result_merge.u_middle.u_gate.u_icg
   hold FF    +73.5  u_spine.u_node_ret.u_stage_column3.data_out[272]$_DFF_P_ -> u_lane3/ret_data_q[272]$_DFF_P_
   hold FF    +52.4  u_lane7/req_node[11]$_DFF_P_ -> u_spine.u_node_arb.g_arrive[7].g_far.column3_entry[17]$_DFFE_PP_

The worst setup path of the whole design is a read-port input into the node return
(``m_axi_rid[5]`` to ``u_spine.u_node_ret.beat_stray``, +50.6 ps at SS), and the worst
hold is inside a lane, from ``u_compare.next_node[79]`` to ``ret_data_q[46]`` (+3.2 ps at FF). At SS the worst hold is the read-data input
``m_axi_rdata[44]`` into the node return (+2.5 ps). Timing rests on the SRAMs'
typical-only Liberty with a 10% derate, and SRAM paths are therefore estimates.
