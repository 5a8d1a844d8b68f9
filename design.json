{
  "top": "peterhead_dpd",
  "files": [
    "rtl/dpd_dac_order_pkg.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_axi_slave.sv",
    "rtl/dpd_registers.sv",
    "rtl/dpd_core_access.sv",
    "rtl/dpd_table_ram.sv",
    "rtl/dpd_input.sv",
    "rtl/dpd_pattern.sv",
    "rtl/dpd_lookup_lane.sv",
    "rtl/dpd_mapper.sv",
    "rtl/dpd_datapath.sv",
    "rtl/dpd_capture_ram.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_corr_bank.sv",
    "rtl/dpd_monitor.sv",
    "rtl/peterhead_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8138, "target_ns": 0.8138},
    {"port": "aclk", "period_ns": 1.6276, "target_ns": 1.6276}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "peterhead_dpd_tb",
    "files": ["tb/peterhead_dpd_tb_pkg.sv", "tb/peterhead_dpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lookup_cases.hex", "tests/cases/residual_round_cases.hex"],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lookup_edges",
      "+test=tables",
      "+test=capture +delays=0,3,8,4095,1,2054",
      "+test=capture_errors",
      "+test=saturate",
      "+test=collisions",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=saturation",
      "+test=clipped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
