source flow/fde/setup.tcl
source flow/lib/flow.tcl
source scripts/utilization.tcl

set ::clock_tree_built 1
read_stage cts
set block [ord::get_db_block]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
set diode_cell sky130_fd_sc_hd__diode_2

# Functional setup and all hold, as in the clock stage.
proc report_slack {label} {
  global build
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack_cmd min]
  set line [format "%-22s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f" $label $setup $tns $hold]
  puts $line
  set channel [open $build/reports/route_slack.rpt a]
  puts $channel $line
  close $channel
  return [list $setup $hold]
}
file delete $build/reports/route_slack.rpt

# GLOBAL ROUTE
# Capacity is reserved on met1 and met2 for pin access and the router's
# detours, as in the congestion trial.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
pin_access
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
lassign [report_slack "after repair"] setup hold

# Stop here when setup or hold is far from met, rather than spend the
# detailed route on a database that needs a new placement or tree.
if {$setup < -0.3 || $hold < -0.1} {
  write_db $build/route_failed.odb
  error [format "global route: setup %.3f ns, hold %.3f ns, too far to close in detailed routing" $setup $hold]
}

# ANTENNAS
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
write_db $build/global_route.odb

# DETAILED ROUTE
set route_args [list -bottom_routing_layer met1 -top_routing_layer $top_signal_layer -verbose 1]
detailed_route -output_drc $build/reports/route_drc.rpt {*}$route_args

# Diodes added after detailed routing need another route of the nets they
# join. Three rounds cleared the few long nets that remained in earlier blocks.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $build/reports/route_antenna.rpt]
  puts "antenna round $round: $violations nets"
  if {!$violations} break
  repair_antennas $diode_cell -iterations 1 -ratio_margin 10
  global_connect
  detailed_route -output_drc $build/reports/route_drc.rpt {*}$route_args
}

# CHECKS
global_connect
check_supplies
estimate_parasitics -global_routing
report_slack "detailed route"
puts [format "utilization %.2f%%" [dict get [utilization $block] utilization_pct]]
set_case_analysis 0 [get_ports scan_en]
report_stage route
write_stage route
