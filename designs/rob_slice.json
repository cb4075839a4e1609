{
  "top": "rob_slice",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_sync.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sram_128x64.sv",
    "rtl/rob_slot_status.sv",
    "rtl/rob_fault_drain.sv",
    "rtl/rob_window.sv",
    "rtl/rob_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rob_tb",
    "files": [
      "rtl/rob_io.sv",
      "rtl/rob_pointers.sv",
      "rtl/rob_flush_mask.sv",
      "rtl/rob_retire.sv",
      "rtl/rob_regport.sv",
      "rtl/rob.sv",
      "tb/fakeregfile_128x64.sv",
      "model/rob_model.sv",
      "tb/rob_tb.sv"
    ],
    "instance": "dut.u_slice_0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stops",
      "+test=reuse",
      "+test=flush",
      "+test=overflow",
      "+test=regport",
      "+test=collide",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rob_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rob_slice/setup.tcl", "sdc": ["constraints/rob_slice_func.sdc"]},
  "goal": {"figure": "bench_retired_groups_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
