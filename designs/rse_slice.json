{
  "top": "rse_slice",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/rse_bank_ram.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_slice.sv",
    "rtl/rse_slice_bitmap.sv",
    "rtl/rse_slice_commands.sv",
    "rtl/rse_slice_config.sv",
    "rtl/rse_slice_intake.sv",
    "rtl/rse_slice_match.sv",
    "rtl/rse_slice_regions.sv",
    "rtl/rse_slice_summary.sv",
    "rtl/rse_slice_walker.sv",
    "rtl/models/fakeram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rse_tb",
    "files": [
      "rtl/rse_ack_pipe.sv",
      "rtl/rse_config.sv",
      "rtl/rse_fence_control.sv",
      "rtl/rse_issue_arbiter.sv",
      "rtl/rse_issue_queue.sv",
      "rtl/rse_reissue.sv",
      "rtl/rse_reset_pipe.sv",
      "rtl/rse_reset_sync.sv",
      "rtl/rse_ring_station.sv",
      "rtl/rse_sync_bit.sv",
      "rtl/rse_tag_allocator.sv",
      "rtl/rse_top.sv",
      "rtl/rse_tracker_ram.sv",
      "rtl/models/fakeregfile_128x64.sv",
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
    "instance": "dut.u_slice_0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rse_slice.mk",
    "sdc": [
      "flow/constraints/rse_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
