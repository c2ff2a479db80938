{
  "top": "ekf_partition",
  "files": [
    "rtl/ekf_pkg.sv",
    "rtl/ekf_sram_256x64.sv",
    "rtl/ekf_clock_gate.sv",
    "rtl/ekf_fma_lead_one.sv",
    "rtl/ekf_fma.sv",
    "rtl/ekf_recip.sv",
    "rtl/ekf_regfile.sv",
    "rtl/ekf_intake.sv",
    "rtl/ekf_track_store.sv",
    "rtl/ekf_params.sv",
    "rtl/ekf_microcode.sv",
    "rtl/ekf_sequencer.sv",
    "rtl/ekf_result.sv",
    "rtl/ekf_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ekf_tb",
    "files": [
      "rtl/ekf_spine_pkg.sv",
      "rtl/ekf_sync.sv",
      "rtl/ekf_reset_sync.sv",
      "rtl/ekf_skid_buffer.sv",
      "rtl/ekf_meas_input.sv",
      "rtl/ekf_meas_column.sv",
      "rtl/ekf_res_column.sv",
      "rtl/ekf_param_column.sv",
      "rtl/ekf_param_copy.sv",
      "rtl/ekf_ahb_slave.sv",
      "rtl/ekf_top.sv",
      "tb/ekf_tb.sv"
    ],
    "instance": "dut.u_part0",
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=frame64",
      "+test=random256",
      "+test=backpressure",
      "+test=same_track",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=commit",
      "+test=copy_reset",
      "+test=faults",
      "+test=ahb_reset",
      "+test=cancel"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ekf_program.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": ["constraints/ekf_partition.func.sdc"]
  },
  "goal": {"figure": "bench_update_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
