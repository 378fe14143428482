{
  "top": "kuskokwim_xbar",
  "files": [
    "build/rev2/src/rtl/kuskokwim_pkg.sv",
    "build/rev2/src/rtl/port_pair.sv",
    "build/rev2/src/rtl/rx_link.sv",
    "build/rev2/src/rtl/slack_buffer.sv",
    "build/rev2/src/rtl/sram_2p_256x32.sv",
    "build/rev2/src/rtl/rx_read.sv",
    "build/rev2/src/rtl/tx_port.sv",
    "build/rev2/src/rtl/clock_gate.sv",
    "build/rev2/src/rtl/reset_sync.sv",
    "build/rev2/src/rtl/sync_2ff.sv",
    "build/rev2/src/rtl/clock_mux.sv",
    "build/rev2/src/rtl/clock_gen.sv",
    "build/rev2/src/rtl/crossbar.sv",
    "build/rev2/src/rtl/allocator.sv",
    "build/rev2/src/rtl/counter_bank.sv",
    "build/rev2/src/rtl/apb_regs.sv",
    "build/rev2/src/rtl/kuskokwim_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.5,
      "target_ns": 6.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "kuskokwim_xbar_tb",
    "files": [
      "build/rev2/src/tb/xbar_model.sv",
      "build/rev2/src/tb/xbar_tb_pkg.sv",
      "build/rev2/src/tb/link_driver.sv",
      "build/rev2/src/tb/link_monitor.sv",
      "build/rev2/src/tb/apb_master.sv",
      "build/rev2/src/tb/kuskokwim_xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=short +seed=3",
      "+test=contention",
      "+test=stopgo",
      "+test=timeout",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/rev2/src/tb/xbar_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "port_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kuskokwim_xbar_6p5_func.sdc",
      "constraints/kuskokwim_xbar_6p5_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_output_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SPAX: A New Parallel Processing System for Commercial Applications, section 3.2.4 (Flow control) and section 3.3 (Implementation)"
    ]
  }
}
