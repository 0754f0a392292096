yosys -import
package require json
source flow/fde/setup.tcl
set design_json [json::json2dict [read [open $::env(DESIGN_JSON)]]]

# SOURCES
read_liberty -lib [dict get $cell_libs ss]
set slang_args [list --top [dict get $design_json top]]
foreach directory [dict get $design_json inc] {
  lappend slang_args -I $directory
}
if {[dict exists $design_json defines]} {
  foreach define [dict get $design_json defines] {
    lappend slang_args -D $define
  }
}
# The SRAM wrappers set the model's VERBOSE parameter, so slang must see the
# parameter list: read a header-only copy of each kit model as a black box.
foreach master $sram_masters {
  lappend slang_args --blackboxed-module $master $view_dir/$master.v
}
read_slang {*}$slang_args {*}[dict get $design_json files]
hierarchy -check -top $design
chformal -remove
setparam -unset ADDR_WIDTH -unset DATA_WIDTH -unset DELAY -unset NUM_WMASKS -unset RAM_DEPTH -unset T_HOLD -unset VERBOSE t:sky130_sram_*

# GENERIC SYNTHESIS
# These are the coarse steps of Yosys's synth for these options, with the
# memory pass told neither to widen nor to absorb read registers. Widening
# joined words of register arrays, and absorbing moved a table's address
# register behind the table, so that the netlist lost registers of the RTL
# that equivalence pairs by name.
set synth_args [list -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v]
synth {*}$synth_args -run begin:coarse
yosys proc

# The top bit of the reference write address has no reset and only ever loads
# 1, so Yosys would fold it into a constant and the netlist would lose a
# register of the RTL. A start value of 0 keeps it a flop. No cell of the kit
# has a start value, and mapping drops it.
setattr -set init 9'b0xxxxxxxx w:u_regs.ref_wr_addr

check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
booth
alumacc
share
opt
memory -nomap -nowiden -nordff
opt_clean
synth {*}$synth_args -run fine:
opt_clean -purge

# Flops are named after their output wire before mapping, so that the netlist
# keeps the RTL register names for equivalence and scan reports.
splitnets
yosys rename -wire t:$*DFF*

# MAPPING
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [dict get $cell_libs ss] {*}$dont_use_args
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
# The mapping library's slew, gain and delay relaxation: the figures of both
# revisions for each setting are in the run record abc_delay_model.
set abc_slew 100
set abc_gain 250
set abc_relax 40
set abc_exclude {}
set liberty_file [open [dict get $cell_libs ss]]
set liberty_text [read $liberty_file]
close $liberty_file
foreach {- cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $liberty_text] {
  foreach pattern $dont_use {
    if {[string match $pattern $cell]} {
      lappend abc_exclude -X $cell
      break
    }
  }
}
if {[llength $abc_exclude] == 0} {
  error "no cell of [dict get $cell_libs ss] matched the dont_use list"
}
set template_file [open flow/fde/abc.script]
set abc_script [string map [list @BUILD@ [file normalize $build] @SLEW@ $abc_slew @GAIN@ $abc_gain \
  @RELAX@ $abc_relax @DONT_USE@ $abc_exclude @LIBERTY@ [dict get $cell_libs ss]] [read $template_file]]
close $template_file
if {[string first @ $abc_script] >= 0} {
  error "abc.script has a field that synth.tcl does not fill"
}
set script_file [open $build/abc.script w]
puts $script_file $abc_script
close $script_file
abc -script $build/abc.script -liberty [dict get $cell_libs ss] {*}$dont_use_args -constr $build/abc.constr

setundef -zero
splitnets
opt_clean -purge
hilomap -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X

# REPORTS
tee -o $build/reports/synth_check.rpt check -mapped
tee -o $build/reports/synth_stat.rpt stat -liberty [dict get $cell_libs ss]
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
