{
  "top": "donousa_me",
  "files": [
    "rtl/me_clock_gate.sv",
    "rtl/me_synchronizer.sv",
    "rtl/me_reset_synchronizer.sv",
    "rtl/me_sram_2p_256x32.sv",
    "rtl/me_source_input.sv",
    "rtl/me_crosspoint.sv",
    "rtl/me_bist_engine.sv",
    "rtl/me_delay_line.sv",
    "rtl/me_bist_sequencer.sv",
    "rtl/me_keyer.sv",
    "rtl/me_mix.sv",
    "rtl/me_blend.sv",
    "rtl/me_divide_out.sv",
    "rtl/me_output.sv",
    "rtl/me_compositor.sv",
    "rtl/me_register_port.sv",
    "rtl/me_settings.sv",
    "rtl/donousa_me.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.734, "target_ns": 6.734},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "donousa_me_tb",
    "files": ["model/me_model.sv", "tb/donousa_me_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=keyers",
      "+test=delays",
      "+test=crosspoint",
      "+test=settings",
      "+test=register_port",
      "+test=core_reset",
      "+test=port_reset",
      "+test=bist",
      "+test=divide_out",
      "+test=keyer_gating",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/me_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
