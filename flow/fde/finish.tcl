source flow/fde/setup.tcl
source flow/lib/flow.tcl
source scripts/utilization.tcl

# The flow finishes the second ECO round's eco2.odb.
set stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "eco2"}]
set ::clock_tree_built 1
read_stage $stage
set block [ord::get_db_block]

# FILL
# Fill cells only: decap cells carry li1 and met1 shapes that can meet the
# routed wires, and sign-off checks spacing after fill.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies

# FINAL CHECKS
set antenna_nets [check_antennas -report_file $build/reports/final_antenna.rpt]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted net [$net getName]"
    }
  }
}
set measure [utilization $block]
set channel [open $build/reports/final_summary.rpt w]
puts $channel [format "utilization_pct %.2f" [dict get $measure utilization_pct]]
puts $channel [format "cell_area_um2 %.0f" [dict get $measure cell_area_um2]]
puts $channel "antenna_nets $antenna_nets"
puts $channel "unrouted_nets $unrouted"
close $channel
puts [read [open $build/reports/final_summary.rpt]]
if {$unrouted} {
  error "$unrouted nets have no routing"
}

# OUTPUTS
estimate_parasitics -placement
report_stage final
write_stage final
write_def $build/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build/final.v

# GDS
# The DEF is streamed with the kit's layer map, and every cell is then
# replaced by its layout from the kit's and the SRAMs' GDS. KLayout finds a
# relative LEF path from the DEF's folder, so every path is made absolute.
set lefs [lmap path [concat [list $tech_lef $cell_lef] $sram_lefs] {file normalize $path}]
set gds [list $kit/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
  lappend gds $kit/sky130_sram_macros/gds/$master.gds
}
set layer_map $::env(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
exec klayout -zz -r flow/fde/stream_gds.py -rd design=$design -rd def_file=$build/final.def \
  -rd out_file=$build/final.gds.tmp -rd layer_map=$layer_map -rd lef_files=[join $lefs ,] \
  -rd gds_files=[join $gds ,] >@ stdout 2>@ stderr
file rename -force $build/final.gds.tmp $build/final.gds
