R17: release 1.2's layout at the 1,250 MHz grade's clocks
=========================================================

The starting point of the 1,250 MHz grade (the design specification's section on the grade). Release 1.2's routed layout, as run R15 built it (its final DEF has the released checksum), was timed by sign-off's timing checks at ``clk`` 800 ps and ``ctl_clk`` 1,600 ps, with the grade's locked limits and the common sign-off settings. The working configuration stood outside the release, in the build folder:

.. code-block:: toml

    include = ["signoff/gemm_slice_1250.limits.toml", "signoff/gemm_slice_common.toml"]
    name = "gemm_slice_start1250"
    design = "design_1250.json"

    [files]
    synth = ".../release13/build/synth/gemm_slice.v"
    def = ".../release13/build/final/gemm_slice.def"
    gds = ".../release13/build/final/gemm_slice.gds"

    [[mode]]
    name = "func"
    sdc = ["constraints/func.sdc"]
    vars = { clk_period_ps = "800" }

    [[mode]]
    name = "shift"
    sdc = ["constraints/shift.sdc"]

A first try set the period in a top-level ``[vars]`` table, which sign-off does not pass to the constraints: its timing still read ``create_clock -period 0.889``. The period now stands in the functional mode's ``vars``, which is why the modes moved out of the common file into each configuration.

``signoff run ... --only timing`` passed every timing check:

.. code-block:: text

    PASS  parasitics   3 of 3 items passed, 261 s
    PASS  electrical   13 of 13 items passed, 262 s
    PASS  slack        36 of 36 items passed, 262 s
    PASS  corners      11 of 11 items passed, 262 s
    PASS  exceptions   3 of 3 items passed, 551 s
    PASS  constrained  19 of 19 items passed, 551 s
    PASS  clocks       16 of 16 items passed, 551 s
    PASS  sdc          21 of 21 items passed, 551 s
    figures: period_ns=0.8 setup_slack_ns=0.002103 hold_slack_ns=0.010044 timed_endpoints=55054 exceptions=5 excepted_endpoints=8 max_delays_ns=0.8

The ends by path class, from ``scripts/slack_classes.tcl`` on sign-off's own sessions of that run (``make slack-classes`` with ``SIGNOFF_RUN`` at the run), setup at SS with the ends under 100 ps counted:

.. code-block:: text

    slack_classes: func/SS, setup, 22036 timed ends, 791 under 100 ps
    slack_classes: multiply-accumulate                   681 under, worst      2.1 ps  u_mac_array.column[7].row[4].u_mac_cell.product[0]$_DFF_P_/QN -> u_mac_array.column[7].row[4].u_mac_cell.sum[31]$_DFFE_PP_/D
    slack_classes: stream ports                           41 under, worst     19.8 ps  rt_valid -> clockgate$_638/ENA
    slack_classes: AXI4-Lite ports                         7 under, worst     56.7 ps  csr_araddr[10] -> u_csr_axil.csr_rdata[2]$_DFFE_PP_/D
    slack_classes: clock gate enables                     38 under, worst     62.4 ps  u_mac_array.column[4].row[4].u_mac_cell.product[0]$_DFF_P_/QN -> clockgate$_917/ENA
    slack_classes: arbiter                                17 under, worst     73.8 ps  u_group_arbiter.rotated_q[9]$_DFF_P_/QN -> u_group_arbiter.pick_bank_q[22]$_DFF_P_/D
    slack_classes: register file                           4 under, worst     74.4 ps  u_csr_axil.result_count[2]$_DFFE_PP_/QN -> u_csr_axil.result_count[31]$_DFFE_PP_/D
    slack_classes: other (u_act_ingress)                   1 under, worst     93.6 ps  u_act_ingress.head_token[0]$_DFFE_PP_/QN -> u_act_ingress.write_count[1]$_DFF_P_/D
    slack_classes: scan ports                              1 under, worst     96.7 ps  scan_in[5] -> u_csr_axil.write_strobe$_DFFE_PP_/SI
    slack_classes: SRAM inputs                             1 under, worst     99.3 ps  u_act_ingress.write_bank[0]$_DFFE_PP_/QN -> u_act_bank2.u_ram/ce_in
    slack_classes: other (u_rt_ingress)                    0 under, worst    157.2 ps  u_rt_ingress.head_data[2]$_DFFE_PP_/QN -> u_rt_ingress.routed_q$_DFF_P_/D
    slack_classes: other (u_slot_table)                    0 under, worst    186.0 ps  rst_slot_table$_DFF_P_/QN -> u_slot_table.loaded[41]$_DFFE_PP_/D

and hold at FF, ends under 30 ps counted:

.. code-block:: text

    slack_classes: func/FF, hold, 22032 timed ends, 8188 under 30 ps
    slack_classes: drain and egress                     2638 under, worst     10.0 ps  u_res_egress.res_data[64]$_DFF_P_/QN -> u_res_egress.skid_data[58]$_DFF_P_/SI
    slack_classes: other (u_token_queues)               2822 under, worst     10.1 ps  u_token_queues.expert[2].lane[4].entry[32]$_DFFE_PP_/QN -> u_token_queues.expert[2].lane[4].entry[26]$_DFFE_PP_/SI
    slack_classes: multiply-accumulate                   660 under, worst     11.1 ps  u_mac_array.column[6].row[0].u_mac_cell.product[0]$_DFF_P_/QN -> u_mac_array.column[6].row[0].u_mac_cell.product[2]$_DFF_P_/SI
    slack_classes: weight broadcast and array inputs     341 under, worst     11.4 ps  u_wgt_broadcast.capture1[55]$_DFF_P_/QN -> u_wgt_broadcast.capture0[48]$_DFF_P_/SI
    slack_classes: other (u_wgt_ingress)                 135 under, worst     11.5 ps  u_wgt_ingress.head_data[31]$_DFFE_PP_/QN -> u_wgt_ingress.head_pass[1]$_DFFE_PP_/SI
    slack_classes: arbiter                               349 under, worst     11.9 ps  u_token_queues.expert[0].lane[6].entry[9]$_DFFE_PP_/QN -> u_group_arbiter.match_q[4]$_DFF_P_/SI
    slack_classes: stream ports                          188 under, worst     13.6 ps  act_data[3] -> u_act_ingress.skid_data[3]$_DFFE_PP_/D
    slack_classes: register file                         113 under, worst     13.9 ps  ctl_rst_csr_axil$_DFF_P_/QN -> u_csr_axil.csr_rresp[0]$_DFFE_PP_/SI
    slack_classes: other (u_act_gather)                  420 under, worst     14.1 ps  u_act_gather.read_q[2]$_DFFE_PP_/QN -> u_act_gather.addr_q[30]$_DFFE_PP_/SI

The shift mode keeps 4,491.0 ps of setup, and its hold ends are those of the functional mode.

Diagnosis: release 1.2's layout already meets the grade's timing at sign-off, with +2.1 ps on the accumulate add (product register to the 32-bit sum) as its only class within 20 ps. The accumulate class holds 681 of the 791 ends under 100 ps. The AXI4-Lite port paths keep +56.7 ps in the 593 ps left inside. The SRAM reads keep 194 ps. The grade's plan (synthesis at 800 ps, repair at the flow's aim, no useful skew) follows from this table; the specification gives it class by class.
