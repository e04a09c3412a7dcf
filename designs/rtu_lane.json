{
  "top": "rtu_lane",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_f19_add.sv",
    "rtl/rtu_f19_mul.sv",
    "rtl/rtu_f19_div.sv",
    "rtl/rtu_f19_sqrt.sv",
    "rtl/rtu_f32_sub.sv",
    "rtl/rtu_f32_to_f19.sv",
    "rtl/rtu_lane_buffer.sv",
    "rtl/rtu_lane_transform.sv",
    "rtl/rtu_lane_face.sv",
    "rtl/rtu_lane_merge.sv",
    "rtl/rtu_lane_ctrl.sv",
    "rtl/rtu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rtu_tb",
    "files": [
      "rtl/rtu_sync.sv",
      "rtl/rtu_reset_sync.sv",
      "rtl/rtu_apb.sv",
      "rtl/rtu_ctrl_regs.sv",
      "rtl/rtu_ray_intake.sv",
      "rtl/rtu_ray_setup.sv",
      "rtl/rtu_ray_store.sv",
      "rtl/rtu_shell_loader.sv",
      "rtl/rtu_bcast.sv",
      "rtl/rtu_sort.sv",
      "rtl/rtu_issue.sv",
      "rtl/rtu_top.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_lane[0].u_lane",
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=latency",
      "+test=oversize",
      "+test=stalls",
      "+test=mask",
      "+test=reset_compute",
      "+test=reset_apb",
      "+test=leaves",
      "+test=basic +seed=2",
      "+test=mask +seed=2",
      "+test=short"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane.mk",
    "sdc": [
      "constraints/rtu_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "tests_per_lane_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
