{
  "top": "mbaff_context",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x48.v",
    "rtl/sram_256x16.v",
    "rtl/pair_queue.v",
    "rtl/pair_scheduler.v",
    "rtl/line_store.v",
    "rtl/above_window.v",
    "rtl/left_column.v",
    "rtl/pair_record.v",
    "rtl/neighbor_locate.v",
    "rtl/neighbor_gather.v",
    "rtl/field_remap.v",
    "rtl/response_buffer.v",
    "rtl/entropy_port.v",
    "rtl/intra_port.v",
    "rtl/vector_port.v",
    "rtl/revision_bit.v",
    "rtl/axi_registers.v",
    "rtl/mbaff_context.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8,
      "target_ns": 7.8
    },
    {
      "port": "axi_aclk",
      "period_ns": 15.6,
      "target_ns": 15.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mbaff_context_tb",
    "files": [
      "tb/mbaff_context_model.sv",
      "tb/mbaff_context_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=host_reset",
      "+test=narrow",
      "+test=slices",
      "+test=above_right",
      "+test=skip_intra",
      "+test=ordering",
      "+test=registers",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mbaff_context_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retire_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
