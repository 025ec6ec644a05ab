{
  "top": "rwe",
  "files": [
    "rtl/rwe_reset_sync.sv",
    "rtl/rwe_clock_gate.sv",
    "rtl/rwe_ram_cache_data.sv",
    "rtl/rwe_ram_cache_tag.sv",
    "rtl/rwe_ram_state.sv",
    "rtl/rwe_column_response.sv",
    "rtl/rwe_hash_round.sv",
    "rtl/rwe_index_multiply.sv",
    "rtl/rwe_path_buffer.sv",
    "rtl/rwe_query_queue.sv",
    "rtl/rwe_request_slice.sv",
    "rtl/rwe_response_capture.sv",
    "rtl/rwe_row_response.sv",
    "rtl/rwe_row_stage.sv",
    "rtl/rwe_sampler.sv",
    "rtl/rwe_tag_pool.sv",
    "rtl/rwe_walker_count.sv",
    "rtl/rwe_lane.sv",
    "rtl/rwe_distributor.sv",
    "rtl/rwe_packer.sv",
    "rtl/rwe_feedthrough.sv",
    "rtl/rwe_counters.sv",
    "rtl/rwe_core_control.sv",
    "rtl/rwe_control_registers.sv",
    "rtl/rwe_axil_slave.sv",
    "rtl/rwe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axil_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rwe_tb",
    "files": [
      "tb/rwe_tb_pkg.sv",
      "tb/rwe_memory_port.sv",
      "tb/rwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/graph_rows.hex",
      "tests/cases/graph_columns.hex",
      "tests/cases/queries.hex",
      "tests/cases/expected.hex",
      "tests/cases/settings.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=modes",
      "+test=backpressure",
      "+test=unexpected",
      "+test=core_reset",
      "+test=control_reset",
      "+test=invalidate",
      "+test=cache",
      "+test=stall",
      "+test=workload",
      "+test=cache_workload",
      "+test=tags",
      "+test=golden"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rwe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "flow/constraints/rwe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RidgeWalker: Perfectly Pipelined Graph Random Walks on FPGAs"
    ]
  }
}
