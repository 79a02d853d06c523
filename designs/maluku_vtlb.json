{
  "top": "maluku_vtlb",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/batch_input.sv",
    "rtl/stream_table.sv",
    "rtl/address_lane.sv",
    "rtl/line_merge.sv",
    "rtl/bank_crossbar.sv",
    "rtl/tlb_replacement.sv",
    "rtl/tlb_bank.sv",
    "rtl/tlb_clear.sv",
    "rtl/miss_queue.sv",
    "rtl/miss_table.sv",
    "rtl/park_store.sv",
    "rtl/walk_port.sv",
    "rtl/replay_engine.sv",
    "rtl/miss_handler.sv",
    "rtl/l2_output.sv",
    "rtl/batch_tracker.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/maluku_vtlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_maluku_vtlb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/tb_maluku_vtlb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_reset"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=cold_miss",
      "+test=exhaustion",
      "+test=replay",
      "+test=faults",
      "+test=invalidate",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=backpressure",
      "+test=reset_invalidate +traces=cases_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vtlb_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_translations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
