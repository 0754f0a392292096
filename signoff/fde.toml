include = "signoff/fde.limits.toml"
design = "design.json"
patience = 3                       # about 100,000 cells flat: gate-level runs, equivalence and the decks need longer

[files]
synth = "build/fde/synth.v"
odb = "build/fde/final.odb"
gds = "build/fde/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fde_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

# PORTS
# Drivers and loads of every port, and the budgets that the SDCs give where
# the specification names none: the scan ports in every mode, and every port
# in the test modes, where the same delays stand against a 40 ns clock.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# MACROS
# The LEF is a run-time copy made by make views, with antenna gate areas.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/fde/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/fde/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

# CROSSINGS
# Drafted from a crossings run on the first placed RTL.
[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_core_n", "rst_reg_n", "u_regs.addr_q", "u_regs.wdata_q", "u_regs.write_q"]
reason = "in the test modes each reset synchronizer passes its pin straight through, so the tester drives both resets and holds the register access stable itself"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_core", "u_regs.req_q"]
reason = "request and acknowledge levels of the register handshake, each through an fde_sync"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_regs.u_core_seen.stage1_q"]
reason = "the clk_reg side takes the core reset pin as a level through an fde_sync and samples no access while it is low"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
reason = "asserted asynchronously and released through the clk_core fde_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_reg_reset.stage1_q", "u_reg_reset.stage2_q"]
reason = "asserted asynchronously and released through the clk_reg fde_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.addr_q", "u_regs.wdata_q", "u_regs.write_q"]
reason = "the access is held stable from the request until the acknowledge, and clk_core reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_core"]
to = ["r_rdata"]
reason = "read data is held stable while the acknowledge is in flight, and r_rdata loads only after the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and are stitched into eight chains by placement, replacing the RTL's constant scan outputs"

# POWER
[power]
mode = "func"
