{
  "top": "kuskokwim_xbar",
  "files": [
    "rtl/kuskokwim_pkg.sv",
    "rtl/port_pair.sv",
    "rtl/rx_link.sv",
    "rtl/slack_buffer.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/rx_read.sv",
    "rtl/tx_port.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gen.sv",
    "rtl/crossbar.sv",
    "rtl/allocator.sv",
    "rtl/counter_bank.sv",
    "rtl/apb_regs.sv",
    "rtl/kuskokwim_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.0,
      "target_ns": 7.0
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
      "tb/xbar_model.sv",
      "tb/xbar_tb_pkg.sv",
      "tb/link_driver.sv",
      "tb/link_monitor.sv",
      "tb/apb_master.sv",
      "tb/kuskokwim_xbar_tb.sv"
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
  "model": "tb/xbar_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "port_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kuskokwim_xbar_func.sdc",
      "constraints/kuskokwim_xbar_shift.sdc"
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
