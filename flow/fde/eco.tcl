source flow/fde/setup.tcl
source flow/lib/flow.tcl
source flow/lib/detail_route.tcl

set ::clock_tree_built 1
read_stage final
set block [ord::get_db_block]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
set diode_cell sky130_fd_sc_hd__diode_2

# PARASITICS
# The ECO times the layout with the parasitics that sign-off extracted from
# this same database, one file a corner.
set parasitics $::env(ECO_PARASITICS)
foreach {corner name} {ss ss_100C_1v60 ff ff_n40C_1v95} {
  set spef [lindex [glob -nocomplain $parasitics/$name*.spef] 0]
  if {$spef eq ""} {
    error "no parasitics for $name in $parasitics"
  }
  read_spef -corner $corner $spef
}

proc report_slack {label} {
  set setup [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "%-14s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f" $label $setup $tns [sta::worst_slack_cmd min]]
}
report_slack "before the ECO"

# CELLS BEFORE THE EDIT
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires and is routed
# again from the incremental global route.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# DETAILED ROUTE
set route_args [list -verbose 1]
detail_route_with_antennas $diode_cell eco $route_args

global_connect
check_supplies
estimate_parasitics -placement
report_slack "after the ECO"
write_stage eco
