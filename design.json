{
  "top": "raycaster",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/bank_sram.sv",
    "rtl/pyramid_sram.sv",
    "rtl/context_file.sv",
    "rtl/ray_scheduler.sv",
    "rtl/position_unit.sv",
    "rtl/tag_array.sv",
    "rtl/code_select.sv",
    "rtl/interpolator.sv",
    "rtl/step_unit.sv",
    "rtl/march_loop.sv",
    "rtl/fill_unit.sv",
    "rtl/hit_divider.sv",
    "rtl/hit_gradient.sv",
    "rtl/hit_lerp.sv",
    "rtl/hit_unit.sv",
    "rtl/cmd_ctrl.sv",
    "rtl/ahb_regs.sv",
    "rtl/raycaster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "raycaster_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/axi_read_slave.sv",
      "tb/ray_source.sv",
      "tb/record_checker.sv",
      "tb/raycaster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=backpressure",
      "+test=ahb",
      "+test=axi_errors",
      "+test=frame_change",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=lostwake",
      "+test=faces_skips",
      "+test=holder_port",
      "+test=reset_error"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/raycaster_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/raycaster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
