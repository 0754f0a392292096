{
  "top": "fde",
  "files": [
    "build/fde_final/src/rtl/fde_sync.sv",
    "build/fde_final/src/rtl/fde_reset_sync.sv",
    "build/fde_final/src/rtl/fde_clock_gate.sv",
    "build/fde_final/src/rtl/fde_sram_256x32.sv",
    "build/fde_final/src/rtl/fde_sram_512x32.sv",
    "build/fde_final/src/rtl/fde_cordic_rot.sv",
    "build/fde_final/src/rtl/fde_cordic_vec.sv",
    "build/fde_final/src/rtl/fde_offset.sv",
    "build/fde_final/src/rtl/fde_input.sv",
    "build/fde_final/src/rtl/fde_twiddle.sv",
    "build/fde_final/src/rtl/fde_butterfly.sv",
    "build/fde_final/src/rtl/fde_cmul.sv",
    "build/fde_final/src/rtl/fde_engine.sv",
    "build/fde_final/src/rtl/fde_weight.sv",
    "build/fde_final/src/rtl/fde_noise.sv",
    "build/fde_final/src/rtl/fde_phase.sv",
    "build/fde_final/src/rtl/fde_seq.sv",
    "build/fde_final/src/rtl/fde_regs.sv",
    "build/fde_final/src/rtl/fde.sv"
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
    "files": ["build/fde_final/src/tb/fde_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +llr=0",
      "+test=latency +then=back_to_back",
      "+test=first_block",
      "+test=short_burst",
      "+test=backpressure +seed=3",
      "+test=third_burst +then=slot_reuse,uw_limit",
      "+test=malformed +then=final_llr",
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
