flat-3: flat hold at the read port after the constraint change
==============================================================

``make flat-timing`` on the first rebuild of run top-route-4 (functional constraints of
commit 2b613d4, flow without the input-hold margin) failed functional hold at SS:

.. code-block:: text

   mode   corner  wns_ps  tns_ps  hold_ps  ...  verdict
   func   slow    64.4    0.0     -21.9    ...  fail
   func   fast    235.3   0.0     -0.0     ...  pass
   shift  slow    4654.0  0.0     -21.9    ...  fail
   shift  fast    5019.0  0.0     -0.0     ...  pass

   -21.9 m_axi_rdata[247] -> u_spine.u_node_ret.beat_bank[247]$_DFF_P_
   -16.9 m_axi_rdata[167] -> u_spine.u_node_ret.beat_bank[167]$_DFF_P_
    -1.1 m_axi_rdata[126] -> u_spine.u_node_ret.beat_bank[126]$_DFF_P_

The input delay counts from the mean clock arrival at the registers. Flat, that mean
takes in the lanes' 60,320 registers and lay at 422.8 ps. The top's flow, which sees the
lanes as blocks, takes the spine's registers alone, about 30 ps later. The node return's
banks at the west end are the latest sinks of the tree (540 ps at SS). A read-data
input therefore reached them 21.9 ps before the hold edge flat, where the flow had seen +8.1 ps. The
top's tree and route stages now repair the read-port and stream inputs' hold against a
minimum input delay 40 ps below the constraints', which only the flow sees.

On the layout of run top-route-4, at commit 2b613d4:

.. code-block:: text

   mode   corner  wns_ps  tns_ps  hold_ps  spine_to_lane_setup_ps  spine_to_lane_hold_ps  lane_to_spine_setup_ps  lane_to_spine_hold_ps  unannotated  parasitics  verdict
   func   slow    67.6    0.0     19.2     137.1                   185.6                  139.3                   92.3                   0            all         pass
   func   fast    228.6   0.0     3.2      453.2                   75.3                   448.6                   51.6                   0            all         pass
   shift  slow    4668.1  0.0     19.2     7296.2                  185.6                  7291.9                  92.3                   0            all         pass
   shift  fast    5024.2  0.0     3.2      7553.2                  75.3                   7570.4                  51.6                   0            all         pass
   flat timing: PASS

Worst paths across the lane boundary, functional mode:

.. code-block:: text

   setup SS  +137.1  u_spine.u_node_ret.beat_bank[257]$_DFF_P_ -> u_lane0/ret_data_q[257]$_DFF_P_
   setup SS  +139.3  u_lane0/res_valid$_SDFF_PP0_ -> u_spine.u_result_merge.u_middle.u_gate.u_icg
   hold FF    +75.3  u_spine.u_node_ret.u_stage_column3.data_out[303]$_DFF_P_ -> u_lane3/ret_data_q[303]$_DFF_P_
   hold FF    +51.6  u_lane7/req_node[13]$_DFF_P_ -> u_spine.u_node_arb.g_arrive[7].g_far.column3_entry[19]$_DFFE_PP_

The worst setup path of the design is the core reset's east copy to
``s_axis_query_tready`` (+67.6 ps at SS). The worst hold at both corners is inside a
lane, from ``u_compare.next_node[79]`` to ``ret_data_q[46]`` (+19.2 ps at SS, +3.2 ps at
FF), as in the lane's sign-off (+3.6 ps at FF).
