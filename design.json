{
  "top": "rdo_ranker",
  "files": [
    "rtl/acs_unit.sv",
    "rtl/block_control.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_bank.sv",
    "rtl/col_dct.sv",
    "rtl/dct16_partial.sv",
    "rtl/dct_engine.sv",
    "rtl/input_unit.sv",
    "rtl/lane_winner.sv",
    "rtl/quant_candidates.sv",
    "rtl/ranking.sv",
    "rtl/rate_file.sv",
    "rtl/rate_lookup.sv",
    "rtl/rate_table.sv",
    "rtl/rdo_lane.sv",
    "rtl/rdo_ranker.sv",
    "rtl/regfile_64x64.sv",
    "rtl/register_file_core.sv",
    "rtl/register_port.sv",
    "rtl/register_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/residual.sv",
    "rtl/row_dct.sv",
    "rtl/squarer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/state_file.sv",
    "rtl/stream_buffer.sv",
    "rtl/sync_2ff.sv",
    "rtl/transpose_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.081,
      "target_ns": 1.081
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdo_ranker_tb",
    "files": [
      "tb/rdo_ranker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench_blocks.hex",
      "tests/cases/bench_expected.hex",
      "tests/cases/bench_manifest.hex",
      "tests/cases/bench_slices.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=input_gaps",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_sweep",
      "+test=table_load",
      "+test=framing",
      "+test=corners",
      "+test=mixed",
      "+test=lane_results",
      "+test=aborts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdo_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rdo_ranker_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
