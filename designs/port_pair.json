{
  "top": "port_pair",
  "files": [
    "rtl/kuskokwim_pkg.sv",
    "rtl/port_pair.sv",
    "rtl/rx_link.sv",
    "rtl/slack_buffer.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/rx_read.sv",
    "rtl/tx_port.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.0,
      "target_ns": 7.0
    },
    {
      "port": "clk_bp",
      "period_ns": 14.0,
      "target_ns": 14.0
    },
    {
      "port": "clk_cab",
      "period_ns": 28.0,
      "target_ns": 28.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kuskokwim_xbar_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_gen.sv",
      "rtl/crossbar.sv",
      "rtl/allocator.sv",
      "rtl/counter_bank.sv",
      "rtl/apb_regs.sv",
      "rtl/kuskokwim_xbar.sv",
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
    "instance": "dut.u_pair0",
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
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/port_pair_func.sdc",
      "constraints/port_pair_shift.sdc"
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
