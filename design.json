{
  "top": "nls_top",
  "files": [
    "rtl/nls_pkg.sv",
    "rtl/nls_ahb.sv",
    "rtl/nls_ahb_regs.sv",
    "rtl/nls_ahb_slave.sv",
    "rtl/nls_capture.sv",
    "rtl/nls_capture_group.sv",
    "rtl/nls_clkrst.sv",
    "rtl/nls_clock_gate.sv",
    "rtl/nls_clock_mux.sv",
    "rtl/nls_freq_cordic.sv",
    "rtl/nls_freq_est.sv",
    "rtl/nls_ingress.sv",
    "rtl/nls_ingress_cic.sv",
    "rtl/nls_ingress_stream.sv",
    "rtl/nls_joint_loop.sv",
    "rtl/nls_lane_array.sv",
    "rtl/nls_lane_cmul.sv",
    "rtl/nls_lane_feeder.sv",
    "rtl/nls_lane_mac.sv",
    "rtl/nls_power_interp.sv",
    "rtl/nls_power_list.sv",
    "rtl/nls_power_peak.sv",
    "rtl/nls_power_queue.sv",
    "rtl/nls_reset_sync.sv",
    "rtl/nls_search.sv",
    "rtl/nls_search_phase.sv",
    "rtl/nls_sram_128x64.sv",
    "rtl/nls_sram_256x32.sv",
    "rtl/nls_sram_256x64.sv",
    "rtl/nls_sync.sv",
    "rtl/nls_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.740741,
      "target_ns": 0.740741
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nls_tb",
    "files": [
      "tb/nls_tb_monitor.sv",
      "tb/nls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +lanes=17",
      "+test=track +lanes=17",
      "+test=wrap +lanes=17",
      "+test=clocks +lanes=17",
      "+test=resets +lanes=17",
      "+test=powerup +lanes=17 +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=rounds +lanes=17",
      "+test=handshake +lanes=17 +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=handshake +lanes=17 +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=ahb +lanes=17",
      "+test=pipeline +lanes=17"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/nls_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nls_func.sdc"
    ]
  },
  "goal": {
    "figure": "search_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
