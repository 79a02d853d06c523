{
  "top": "maluku_vtlb",
  "files": [
    "build/maluku_vtlb_b/rtl/sync_cell.sv",
    "build/maluku_vtlb_b/rtl/reset_sync.sv",
    "build/maluku_vtlb_b/rtl/clock_gate.sv",
    "build/maluku_vtlb_b/rtl/sram_128x64.sv",
    "build/maluku_vtlb_b/rtl/sram_256x64.sv",
    "build/maluku_vtlb_b/rtl/batch_input.sv",
    "build/maluku_vtlb_b/rtl/stream_table.sv",
    "build/maluku_vtlb_b/rtl/address_lane.sv",
    "build/maluku_vtlb_b/rtl/line_merge.sv",
    "build/maluku_vtlb_b/rtl/bank_crossbar.sv",
    "build/maluku_vtlb_b/rtl/tlb_replacement.sv",
    "build/maluku_vtlb_b/rtl/tlb_bank.sv",
    "build/maluku_vtlb_b/rtl/tlb_clear.sv",
    "build/maluku_vtlb_b/rtl/miss_queue.sv",
    "build/maluku_vtlb_b/rtl/miss_table.sv",
    "build/maluku_vtlb_b/rtl/park_store.sv",
    "build/maluku_vtlb_b/rtl/walk_port.sv",
    "build/maluku_vtlb_b/rtl/replay_engine.sv",
    "build/maluku_vtlb_b/rtl/miss_handler.sv",
    "build/maluku_vtlb_b/rtl/l2_output.sv",
    "build/maluku_vtlb_b/rtl/batch_tracker.sv",
    "build/maluku_vtlb_b/rtl/register_port.sv",
    "build/maluku_vtlb_b/rtl/register_file.sv",
    "build/maluku_vtlb_b/rtl/maluku_vtlb.sv"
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
      "tests/cases_reset_b"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload +stepping=b",
      "+test=cold_miss +stepping=b",
      "+test=exhaustion +stepping=b",
      "+test=replay +stepping=b",
      "+test=faults +stepping=b",
      "+test=invalidate +stepping=b",
      "+test=core_reset +stepping=b +then=reset_invalidate +then_traces=cases_reset_b",
      "+test=reg_reset +stepping=b",
      "+test=registers +stepping=b",
      "+test=backpressure +stepping=b",
      "+test=reserve +stepping=b",
      "+test=reserve_low +stepping=b"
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
