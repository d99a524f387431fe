{
  "top": "grasse_prs",
  "files": [
    "rtl/prs_clock_gate.sv",
    "rtl/prs_clk_div.sv",
    "rtl/prs_sram_256x32.sv",
    "rtl/prs_sram_256x128.sv",
    "rtl/prs_passthrough.sv",
    "rtl/prs_axil_regs.sv",
    "rtl/prs_resource_table.sv",
    "rtl/prs_remainder.sv",
    "rtl/prs_scheduler.sv",
    "rtl/prs_result_queue.sv",
    "rtl/prs_gold_seq.sv",
    "rtl/prs_correlator.sv",
    "rtl/prs_cmul.sv",
    "rtl/prs_radix4.sv",
    "rtl/prs_ifft_xbar.sv",
    "rtl/prs_ifft_datapath.sv",
    "rtl/prs_ifft_ctrl.sv",
    "rtl/prs_intake.sv",
    "rtl/prs_power_acc.sv",
    "rtl/prs_peak_detect.sv",
    "rtl/grasse_prs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "grasse_prs_tb",
    "files": [
      "tb/grasse_prs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=priority",
      "+test=repetitions",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=irq_counters",
      "+test=backpressure",
      "+test=registers",
      "+test=slot_wrap",
      "+test=entries",
      "+test=low_bits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prs_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
