{
  "top": "amr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/capture_writer.sv",
    "rtl/ring_control.sv",
    "rtl/segment_table.sv",
    "rtl/request_splitter.sv",
    "rtl/bank_arbiter.sv",
    "rtl/sample_bank.sv",
    "rtl/return_crossbar.sv",
    "rtl/reorder_merger.sv",
    "rtl/config_regs.sv",
    "rtl/amr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_acq",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "clk_cfg",
      "period_ns": 17.0212,
      "target_ns": 17.0212
    }
  ],
  "reset": {
    "port": "rst_acq_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amr_tb",
    "files": [
      "tb/amr_model.sv",
      "tb/amr_client.sv",
      "tb/amr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stream",
      "+test=stalls",
      "+test=front",
      "+test=axi",
      "+test=reset_acq",
      "+test=reset_cfg",
      "+test=reset_transfer",
      "+test=reset_random +seed=1",
      "+test=stall_accept",
      "+test=dual_stream"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/amr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
