source flow/fde/setup.tcl
source flow/lib/flow.tcl

set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_PARASITICS)/$corner.spef
set handoff $build/handoff

# LIBRARIES AND LAYOUT
# One corner a session: with several corners loaded, write_timing_model
# gives the fast view the slow corner's clock-to-output and hides hold at
# the chip.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $spef

# PARASITICS
# A net with a wire but no parasitics means the SPEF is from another layout.
set block [ord::get_db_block]
set stale 0
foreach line [split [capture {report_parasitic_annotation -report_unannotated}] \n] {
  if {![string match " *" $line]} continue
  set iterm [$block findITerm [string trim $line]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
  incr stale
  if {$stale <= 10} {
    puts "no parasitics for routed net [[$iterm getNet] getName]"
  }
}
if {$stale} {
  error "$stale routed nets have no parasitics in $spef"
}

# CONSTRAINTS
set ::clock_tree_built 1
source flow/fde/handoff_model.sdc
report_checks -path_delay min_max -format end -group_path_count 1

# TIMING MODEL
set model $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model.tmp
file rename -force $model.tmp $model
