{
  "top": "maluku_vtlb",
  "files": [
    "build/maluku_vtlb_2k/rtl/sync_cell.sv",
    "build/maluku_vtlb_2k/rtl/reset_sync.sv",
    "build/maluku_vtlb_2k/rtl/clock_gate.sv",
    "build/maluku_vtlb_2k/rtl/sram_256x64.sv",
    "build/maluku_vtlb_2k/rtl/batch_input.sv",
    "build/maluku_vtlb_2k/rtl/stream_table.sv",
    "build/maluku_vtlb_2k/rtl/address_lane.sv",
    "build/maluku_vtlb_2k/rtl/line_merge.sv",
    "build/maluku_vtlb_2k/rtl/bank_crossbar.sv",
    "build/maluku_vtlb_2k/rtl/tlb_replacement.sv",
    "build/maluku_vtlb_2k/rtl/tlb_bank.sv",
    "build/maluku_vtlb_2k/rtl/tlb_clear.sv",
    "build/maluku_vtlb_2k/rtl/miss_queue.sv",
    "build/maluku_vtlb_2k/rtl/miss_table.sv",
    "build/maluku_vtlb_2k/rtl/park_store.sv",
    "build/maluku_vtlb_2k/rtl/walk_port.sv",
    "build/maluku_vtlb_2k/rtl/replay_engine.sv",
    "build/maluku_vtlb_2k/rtl/miss_handler.sv",
    "build/maluku_vtlb_2k/rtl/l2_output.sv",
    "build/maluku_vtlb_2k/rtl/batch_tracker.sv",
    "build/maluku_vtlb_2k/rtl/register_port.sv",
    "build/maluku_vtlb_2k/rtl/register_file.sv",
    "build/maluku_vtlb_2k/rtl/maluku_vtlb.sv"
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
      "tb/models/fakeram_256x64.sv",
      "tb/tb_maluku_vtlb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_2k",
      "tests/cases_reset_2k"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=walk_limit +stepping=b1 +traces=cases_2k",
      "+test=walk_limit_change +stepping=b1 +traces=cases_2k",
      "+test=workload +stepping=b1 +traces=cases_2k",
      "+test=cold_miss +stepping=b1 +traces=cases_2k",
      "+test=exhaustion +stepping=b1 +traces=cases_2k",
      "+test=replay +stepping=b1 +traces=cases_2k",
      "+test=faults +stepping=b1 +traces=cases_2k",
      "+test=invalidate +stepping=b1 +traces=cases_2k",
      "+test=core_reset +stepping=b1 +traces=cases_2k +then=reset_invalidate +then_traces=cases_reset_2k",
      "+test=registers +stepping=b1 +traces=cases_2k",
      "+test=backpressure +stepping=b1 +traces=cases_2k",
      "+test=reserve +stepping=b1 +traces=cases_2k"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vtlb_model.py",
  "macros": [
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
