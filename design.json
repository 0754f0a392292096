{
  "top": "fde",
  "files": [
    "rtl/fde_sync.sv",
    "rtl/fde_reset_sync.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_sram_256x32.sv",
    "rtl/fde_sram_512x32.sv",
    "rtl/fde_cordic_rot.sv",
    "rtl/fde_cordic_vec.sv",
    "rtl/fde_offset.sv",
    "rtl/fde_input.sv",
    "rtl/fde_twiddle.sv",
    "rtl/fde_butterfly.sv",
    "rtl/fde_cmul.sv",
    "rtl/fde_engine.sv",
    "rtl/fde_weight.sv",
    "rtl/fde_phase.sv",
    "rtl/fde_seq.sv",
    "rtl/fde_regs.sv",
    "rtl/fde.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.121, "target_ns": 12.121},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fde_tb",
    "files": ["tb/fde_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=first_block",
      "+test=short_burst",
      "+test=backpressure +seed=3",
      "+test=third_burst +then=slot_reuse,uw_limit",
      "+test=back_to_back",
      "+test=malformed",
      "+test=registers",
      "+test=reset_core +seed=5",
      "+test=reset_reg +seed=7",
      "+test=reset_both +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fde_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/fde_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
