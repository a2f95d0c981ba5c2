{
  "top": "gemm_slice",
  "files": [
    "build/rev3/src/rtl/clock_gate.sv",
    "build/rev3/src/rtl/reset_sync.sv",
    "build/rev3/src/rtl/sram_256x64.sv",
    "build/rev3/src/rtl/rt_ingress.sv",
    "build/rev3/src/rtl/slot_table.sv",
    "build/rev3/src/rtl/token_queues.sv",
    "build/rev3/src/rtl/group_arbiter.sv",
    "build/rev3/src/rtl/act_ingress.sv",
    "build/rev3/src/rtl/wgt_ingress.sv",
    "build/rev3/src/rtl/act_gather.sv",
    "build/rev3/src/rtl/wgt_broadcast.sv",
    "build/rev3/src/rtl/mac_cell.sv",
    "build/rev3/src/rtl/mac_array.sv",
    "build/rev3/src/rtl/freeze_ctrl.sv",
    "build/rev3/src/rtl/drain.sv",
    "build/rev3/src/rtl/res_egress.sv",
    "build/rev3/src/rtl/csr_axil.sv",
    "build/rev3/src/rtl/gemm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gemm_slice_tb",
    "files": [
      "build/rev3/src/sim/fakeram_256x64.sv",
      "build/rev3/src/tb/gemm_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1 +ctl_offset_ps=0",
      "+test=backpressure +seed=2 +ctl_offset_ps=60",
      "+test=underrun +seed=3 +ctl_offset_ps=15",
      "+test=stalls +seed=4 +ctl_offset_ps=45",
      "+test=passes +seed=5 +ctl_offset_ps=30",
      "+test=malformed +seed=6 +ctl_offset_ps=60",
      "+test=resets +seed=7 +ctl_offset_ps=0",
      "+test=reset_random +seed=8 +ctl_offset_ps=20 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_random +seed=11 +ctl_offset_ps=55 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=csr +seed=9 +ctl_offset_ps=40",
      "+test=directed +seed=12 +ctl_offset_ps=35",
      "+test=early_routing +seed=13 +ctl_offset_ps=25"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev3/src/model/reference.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_array_utilization_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
