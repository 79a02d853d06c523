{
  "top": "maluku_vtlb",
  "files": [
    "build/maluku_vtlb_b1/rtl/sync_cell.sv",
    "build/maluku_vtlb_b1/rtl/reset_sync.sv",
    "build/maluku_vtlb_b1/rtl/clock_gate.sv",
    "build/maluku_vtlb_b1/rtl/sram_128x64.sv",
    "build/maluku_vtlb_b1/rtl/sram_256x64.sv",
    "build/maluku_vtlb_b1/rtl/batch_input.sv",
    "build/maluku_vtlb_b1/rtl/stream_table.sv",
    "build/maluku_vtlb_b1/rtl/address_lane.sv",
    "build/maluku_vtlb_b1/rtl/line_merge.sv",
    "build/maluku_vtlb_b1/rtl/bank_crossbar.sv",
    "build/maluku_vtlb_b1/rtl/tlb_replacement.sv",
    "build/maluku_vtlb_b1/rtl/tlb_bank.sv",
    "build/maluku_vtlb_b1/rtl/tlb_clear.sv",
    "build/maluku_vtlb_b1/rtl/miss_queue.sv",
    "build/maluku_vtlb_b1/rtl/miss_table.sv",
    "build/maluku_vtlb_b1/rtl/park_store.sv",
    "build/maluku_vtlb_b1/rtl/walk_port.sv",
    "build/maluku_vtlb_b1/rtl/replay_engine.sv",
    "build/maluku_vtlb_b1/rtl/miss_handler.sv",
    "build/maluku_vtlb_b1/rtl/l2_output.sv",
    "build/maluku_vtlb_b1/rtl/batch_tracker.sv",
    "build/maluku_vtlb_b1/rtl/register_port.sv",
    "build/maluku_vtlb_b1/rtl/register_file.sv",
    "build/maluku_vtlb_b1/rtl/maluku_vtlb.sv"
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
      "tests/cases_b",
      "tests/cases_b1",
      "tests/cases_reset_b"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=walk_limit +stepping=b1",
      "+test=walk_limit_change +stepping=b1",
      "+test=workload +stepping=b1 +traces=cases_b",
      "+test=cold_miss +stepping=b1 +traces=cases_b",
      "+test=exhaustion +stepping=b1 +traces=cases_b",
      "+test=replay +stepping=b1 +traces=cases_b",
      "+test=faults +stepping=b1 +traces=cases_b",
      "+test=invalidate +stepping=b1 +traces=cases_b",
      "+test=core_reset +stepping=b1 +traces=cases_b +then=reset_invalidate +then_traces=cases_reset_b",
      "+test=registers +stepping=b1 +traces=cases_b",
      "+test=backpressure +stepping=b1 +traces=cases_b",
      "+test=reserve +stepping=b1 +traces=cases_b"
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
