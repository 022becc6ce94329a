{
  "top": "mrg_engine",
  "files": [
    "rtl/mrg_sync.sv",
    "rtl/mrg_clock_gate.sv",
    "rtl/mrg_sram_256x64.sv",
    "rtl/mrg_write_stage.sv",
    "rtl/mrg_stream_buffer.sv",
    "rtl/mrg_window.sv",
    "rtl/mrg_compare_swap.sv",
    "rtl/mrg_bitonic.sv",
    "rtl/mrg_match.sv",
    "rtl/mrg_permute.sv",
    "rtl/mrg_fp32_add.sv",
    "rtl/mrg_lane.sv",
    "rtl/mrg_compact.sv",
    "rtl/mrg_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tolima_mrg_tb",
    "files": [
      "rtl/mrg_reset_sync.sv",
      "rtl/mrg_input.sv",
      "rtl/mrg_sample_table.sv",
      "rtl/mrg_splitter.sv",
      "rtl/mrg_dispatch.sv",
      "rtl/mrg_config_cdc.sv",
      "rtl/mrg_ring_node.sv",
      "rtl/mrg_output.sv",
      "rtl/tolima_mrg.sv",
      "tb/tolima_mrg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=patterns",
      "+test=kfields",
      "+test=fadd",
      "+test=split",
      "+test=concurrent",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=workload",
      "+test=last_groups",
      "+test=held_beats",
      "+test=job_boundary",
      "+test=port_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mrg_engine/config.mk",
    "sdc": [
      "constraints/mrg_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
