source flow/fde/setup.tcl
source flow/lib/flow.tcl

set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set parasitics $::env(HANDOFF_PARASITICS)
set handoff $build/handoff

# LIBRARIES AND LAYOUT
# Every corner is loaded, so that each port budget refers to the register
# nearest the mean clock arrival at all of them at once.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}
read_db $build/final.odb
foreach corner $corners {
  read_spef -corner $corner $parasitics/$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
set messages [capture {
  uplevel #0 [list source constraints/fde_$mode.sdc]
}]
puts -nonewline $messages
set misses [regexp -all -line -nocase {^\[?(Warning|Error).*(not found|matches nothing|no objects)} $messages]
if {$misses} {
  error "constraints: $misses names match nothing"
}

write_sdc -no_timestamp $handoff/${design}_$mode.sdc.tmp
file rename -force $handoff/${design}_$mode.sdc.tmp $handoff/${design}_$mode.sdc
