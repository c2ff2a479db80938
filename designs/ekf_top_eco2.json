{
  "top": "ekf_top",
  "files": [
    "build/eco2/source/rtl/ekf_pkg.sv",
    "build/eco2/source/rtl/ekf_sram_256x64.sv",
    "build/eco2/source/rtl/ekf_clock_gate.sv",
    "build/eco2/source/rtl/ekf_fma_lead_one.sv",
    "build/eco2/source/rtl/ekf_fma.sv",
    "build/eco2/source/rtl/ekf_recip.sv",
    "build/eco2/source/rtl/ekf_regfile.sv",
    "build/eco2/source/rtl/ekf_intake.sv",
    "build/eco2/source/rtl/ekf_track_store.sv",
    "build/eco2/source/rtl/ekf_params.sv",
    "build/eco2/source/rtl/ekf_microcode.sv",
    "build/eco2/source/rtl/ekf_sequencer.sv",
    "build/eco2/source/rtl/ekf_result.sv",
    "build/eco2/source/rtl/ekf_partition.sv",
    "build/eco2/source/rtl/ekf_spine_pkg.sv",
    "build/eco2/source/rtl/ekf_sync.sv",
    "build/eco2/source/rtl/ekf_reset_sync.sv",
    "build/eco2/source/rtl/ekf_skid_buffer.sv",
    "build/eco2/source/rtl/ekf_meas_input.sv",
    "build/eco2/source/rtl/ekf_meas_column.sv",
    "build/eco2/source/rtl/ekf_res_column.sv",
    "build/eco2/source/rtl/ekf_param_column.sv",
    "build/eco2/source/rtl/ekf_param_copy.sv",
    "build/eco2/source/rtl/ekf_ahb_slave.sv",
    "build/eco2/source/rtl/ekf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ekf_tb",
    "files": ["build/eco2/source/tb/ekf_tb.sv"],
    "inc": [],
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
  "model": "build/eco2/source/model/ekf_program.py",
  "macros": ["fakeram_256x64", "ekf_partition"],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": ["constraints/ekf_top.func.sdc"]
  },
  "goal": {"figure": "bench_update_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
