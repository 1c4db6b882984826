{
  "top": "rse_top",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/rse_ack_pipe.sv",
    "rtl/rse_bank_ram.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_config.sv",
    "rtl/rse_fence_control.sv",
    "rtl/rse_issue_arbiter.sv",
    "rtl/rse_issue_queue.sv",
    "rtl/rse_reissue.sv",
    "rtl/rse_reset_pipe.sv",
    "rtl/rse_reset_sync.sv",
    "rtl/rse_ring_station.sv",
    "rtl/rse_slice.sv",
    "rtl/rse_slice_bitmap.sv",
    "rtl/rse_slice_commands.sv",
    "rtl/rse_slice_config.sv",
    "rtl/rse_slice_intake.sv",
    "rtl/rse_slice_match.sv",
    "rtl/rse_slice_regions.sv",
    "rtl/rse_slice_summary.sv",
    "rtl/rse_slice_walker.sv",
    "rtl/rse_sync_bit.sv",
    "rtl/rse_tag_allocator.sv",
    "rtl/rse_top.sv",
    "rtl/rse_tracker_ram.sv",
    "rtl/models/fakeram_256x64.sv",
    "rtl/models/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rse_tb",
    "files": [
      "tb/rse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/regions.hex",
      "tests/cases/registers.hex",
      "tests/cases/unmapped.hex",
      "tests/cases/conflicts.hex",
      "tests/cases/refusals.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=walk_race",
      "+test=fences",
      "+test=refusals",
      "+test=acks",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "rse_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rse_top.mk",
    "sdc": [
      "flow/constraints/rse_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
