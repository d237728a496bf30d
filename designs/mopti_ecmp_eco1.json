{
  "top": "mopti_ecmp",
  "files": [
    "build/eco1/src/rtl/common/ecmp_pkg.sv",
    "build/eco1/src/rtl/common/ecmp_clock_gate.sv",
    "build/eco1/src/rtl/common/ecmp_reset_sync.sv",
    "build/eco1/src/rtl/common/ecmp_sram_256x32.sv",
    "build/eco1/src/rtl/common/ecmp_sram_256x64.sv",
    "build/eco1/src/rtl/common/ecmp_sync.sv",
    "build/eco1/src/rtl/slice/ecmp_crc.sv",
    "build/eco1/src/rtl/slice/ecmp_key_builder.sv",
    "build/eco1/src/rtl/slice/ecmp_label_walker.sv",
    "build/eco1/src/rtl/slice/ecmp_slice_config.sv",
    "build/eco1/src/rtl/slice/ecmp_write_control.sv",
    "build/eco1/src/rtl/slice/ecmp_slice.sv",
    "build/eco1/src/rtl/top/ecmp_core_reset.sv",
    "build/eco1/src/rtl/top/ecmp_header_station.sv",
    "build/eco1/src/rtl/top/ecmp_result_station.sv",
    "build/eco1/src/rtl/top/ecmp_ring_node.sv",
    "build/eco1/src/rtl/top/ecmp_update_engine.sv",
    "build/eco1/src/rtl/top/mopti_ecmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mopti_ecmp_tb",
    "files": ["build/eco1/src/tb/ecmp_model.sv", "build/eco1/src/tb/ecmp_stimulus_pkg.sv", "build/eco1/src/tb/mopti_ecmp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=writes",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=entropy",
      "+test=configuration",
      "+test=engines",
      "+test=undefined",
      "+test=rewrite",
      "+test=ring_status",
      "+test=abort",
      "+test=sizes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/tb/ecmp_model.sv",
  "macros": ["ecmp_slice", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/mopti_ecmp.func.sdc"]},
  "goal": {"figure": "glookups_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
