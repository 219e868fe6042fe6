{
  "top": "morwong_tnl",
  "files": [
    "rtl/tnl_pkg.sv",
    "rtl/tnl_clock_gate.sv",
    "rtl/tnl_sync.sv",
    "rtl/tnl_reset_sync.sv",
    "rtl/tnl_sram_512x32.sv",
    "rtl/tnl_sram_256x32.sv",
    "rtl/tnl_float_mul.sv",
    "rtl/tnl_float_add.sv",
    "rtl/tnl_float_to_color.sv",
    "rtl/tnl_float_to_depth.sv",
    "rtl/tnl_float_to_screen.sv",
    "rtl/tnl_parser.sv",
    "rtl/tnl_state.sv",
    "rtl/tnl_ibuf.sv",
    "rtl/tnl_seq_lookup.sv",
    "rtl/tnl_seq_context.sv",
    "rtl/tnl_seq.sv",
    "rtl/tnl_array.sv",
    "rtl/tnl_sfu.sv",
    "rtl/tnl_out.sv",
    "rtl/tnl_obuf.sv",
    "rtl/tnl_apb_handshake.sv",
    "rtl/tnl_apb.sv",
    "rtl/morwong_tnl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_morwong_tnl",
    "files": ["tb/tb_morwong_tnl.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=small_draws",
      "+test=versions",
      "+test=viewport",
      "+test=lights",
      "+test=protocol",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=backpressure",
      "+test=arith"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tnl_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/morwong_tnl_func.sdc"]
  },
  "goal": {"figure": "position_lane_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Implementation of a 3D Graphics Hardwired T&L Accelerator based on a SoC Platform for a Mobile System, section III"]
  }
}
