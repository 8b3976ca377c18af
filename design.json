{
  "top": "wsg_slice",
  "files": [
    "rtl/wsg_apb.sv",
    "rtl/wsg_cdc_handshake.sv",
    "rtl/wsg_clock_gate.sv",
    "rtl/wsg_counters.sv",
    "rtl/wsg_drain.sv",
    "rtl/wsg_hazard.sv",
    "rtl/wsg_ingress.sv",
    "rtl/wsg_kernel.sv",
    "rtl/wsg_lane.sv",
    "rtl/wsg_request.sv",
    "rtl/wsg_reset_sync.sv",
    "rtl/wsg_slice.sv",
    "rtl/wsg_sram_256x64.sv",
    "rtl/wsg_sync.sv",
    "rtl/wsg_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wsg_slice_tb",
    "files": [
      "model/wsg_ref_pkg.sv",
      "tb/models/ICGx2_ASAP7_75t_R.sv",
      "tb/wsg_slice_checks.sv",
      "tb/wsg_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=table",
      "+test=load_mix",
      "+test=hazard",
      "+test=drain",
      "+test=drop",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+4111 +start_seed=4111",
      "+test=apb_reset +verilator+rand+reset+2 +verilator+seed+4127 +start_seed=4127",
      "+test=both_reset +verilator+rand+reset+2 +verilator+seed+4133 +start_seed=4133",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wsg_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vis_interval_cycles",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
