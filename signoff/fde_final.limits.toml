kind = "block"
kit = "sky130hd"
cells = 80000                      # twice the planned 40,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"                 # met5 belongs to the chip's power straps
top_supply_layer = "met5"

[power]
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 4.0, "sky130_sram_2kbyte_1rw1r_32x512_8" = 4.0 }

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.121                 # 82.5 MHz
uncertainty_ns = [0.05, 0.364]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0                   # 25 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0                   # scan at 25 MHz
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 4.5]              # channelizer abuts
output_ns = [0.0, 4.5]

[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [0.0, 5.8]              # decoders across a channel
output_ns = [0.0, 5.8]

[[timing.port]]
name = "r_*"
modes = ["func"]
input_ns = [0.0, 20.0]             # register port on clk_reg
output_ns = [0.0, 20.0]

# GOALS
[[goal]]
figure = "bench_block_cycles"      # FIGURE block_cycles, sustained workload
max = 650

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles, uncontended blocks
max = 700

[[goal]]
figure = "die_area_um2"            # outline at 43.5% utilization from the routed base, 2,660.18 x 1,340.96 um
max = 3567195
