source flow/fde/setup.tcl
source flow/lib/flow.tcl
source scripts/utilization.tcl
source flow/lib/detail_route.tcl

set diode_cell sky130_fd_sc_hd__diode_2

# Total overflow from the router's congestion report, which it writes only
# when some remains.
proc overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set total 0
  foreach {- count} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
    incr total $count
  }
  close $channel
  return $total
}

proc report_slack {label} {
  global build
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
  set line [format "%-22s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f" $label $setup $tns $hold]
  puts $line
  set channel [open $build/reports/route_slack.rpt a]
  puts $channel $line
  close $channel
  return [list $setup $hold]
}

# ROUTE_FROM=global_route resumes from the database that the judge below
# stopped on, and routes it globally again before the antenna repair (see
# RESUMED GLOBAL ROUTE).
set ::clock_tree_built 1
set resume [expr {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) eq "global_route"}]
read_stage [expr {$resume ? "global_route" : "cts"}]
set block [ord::get_db_block]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
# The adjustments (setup.tcl) serve both the stage's global routes and a
# resumed one; see GLOBAL ROUTE.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
if {!$resume} {
  file delete $build/reports/route_slack.rpt $build/reports/route_congestion.rpt $build/reports/route_congestion_repair.rpt

  # GLOBAL ROUTE
  # Every signal between the band and a macro's outer face passes through the
  # gaps or the row ends, because the macros block met1 to met4. With 0.35
  # held back on met2 and 0.1 on met4 the first 40 um gaps filled and about
  # 15,000 overflows spilled over the macros. The gaps are now 81 um wide,
  # and the adjustments hold back part of met1 and met2 only.
  global_route -allow_congestion -congestion_report_file $build/reports/route_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_slack "global route"

  # REPAIR ON GLOBAL ROUTES
  # Repair runs on the global-route parasitics outside incremental mode; in
  # it, neither repair_design nor repair_timing finished its first iteration
  # in 15 minutes. The block is then routed again from scratch, because an
  # incremental route after legalization detoured the repaired nets and left
  # setup at -1.00 ns where a full route of the same database gave +0.25 ns.
  # Margins on slew, capacitance and setup leave room for what detailed
  # routing adds to the global routes. The slew margin was 20% with a
  # 600 um limit on wire length, set on layout C, whose stage estimates
  # used the LEF's wire values and left two nets of over 1.1 mm at 0.76 and
  # 0.92 ns in sign-off. On the fitted values that repair found 1,897 slew
  # violations and 454 long wires on layout D2 and grew the cell area by
  # 23,000 um2 (1.5 points of utilization). The global-route estimate now
  # carries the fitted wire values, and the ECO repairs slew again on the
  # extracted layout, so the margin is 10% and wire length is not limited.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence $setup_repair_moves
  repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
  restore_sram_chains
  detailed_placement
  global_route -allow_congestion -congestion_report_file $build/reports/route_congestion_repair.rpt -verbose
  estimate_parasitics -global_routing
  lassign [report_slack "after repair"] setup hold
  set overflow [overflow $build/reports/route_congestion_repair.rpt]
  puts "global route overflow after repair: $overflow"

  # JUDGEMENT
  # Stop here when global routing overflows or setup or hold is far from met,
  # rather than spend the detailed route on a database that needs a new
  # placement or floorplan. Setup may miss by up to 1.5 ns, which the ECO
  # stage repairs on extracted parasitics: on the first converged layout it
  # took -3.14 ns to -0.19 ns in four minutes (runs/eco_converged.rst).
  # Hold may miss by up to 0.3 ns: on the 500-row core's first run the only
  # misses were three port-1 address pins of one SRAM (-0.08 to -0.22 ns),
  # which the ECO's hold repair serves with a few buffers.
  # Up to 30 overflowed tracks may remain: layout D2 stopped here on 18 and
  # layout D3 on 8, each one track at a macro corner, and D2's detailed
  # route, resumed by hand, cleared them with no violation left.
  # ROUTE_OVERFLOW_LIMIT lets a run that is known to be dirty go on to
  # sign-off, resumed from the saved database.
  write_db $build/global_route.odb
  set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 30}]
  if {$overflow > $overflow_limit || $setup < -1.5 || $hold < -0.3} {
    error [format "global route: overflow %d, setup %.3f ns, hold %.3f ns" $overflow $setup $hold]
  }
} else {
  # RESUMED GLOBAL ROUTE
  # A new session has only the guides saved in the database. Repaired and
  # detail-routed from those, layout E's first iteration left 93,367
  # violations and its tenth 6,766, where the same database routed in one
  # session left 70,694 in its first. Routed globally again, with the same
  # adjustments, on the same placement, it left 70,329
  # (runs/route_resume.rst).
  global_route -allow_congestion -congestion_report_file $build/reports/route_congestion_resume.rpt -verbose
}

# ANTENNAS ON THE GLOBAL ROUTES
# Each diode that detailed routing still needs costs another route of the
# block, so the global routes are repaired with a wide margin: three rounds
# at 30% left one violation and added 5,970 diodes on the first converged
# layout, in 70 s (runs/layer_rc.rst). Its reroute of the diode nets
# stopped on GRT-0232 while global routing overflowed, so the round was
# skipped then, and layout D2's 18 overflowed edges left 584 antenna nets
# and 2,275 diodes to its ECO, whose detailed route then started from
# 11,377 violations. With -allow_congestion the reroute accepts what
# overflow the judgement let through.
release_sram_chains
repair_antennas $diode_cell -iterations 3 -ratio_margin 30 -allow_congestion
hold_sram_chains
check_placement -verbose
global_connect

# DETAILED ROUTE
# The layers come from set_routing_layers, since this OpenROAD stops on the
# router's own layer options (DRT-0509). ROUTE_END_ITER caps the router's
# iterations for a run that is known to be dirty, where the last iterations
# cannot clear what global routing left. The antennas that remain are left
# to the ECO stage by default, whose detailed route then serves its timing
# repair and the diodes together. The router's markers are written every
# fifth iteration, so that a route that is stopped or stalls leaves a map of
# where its violations lie.
set route_args [list -verbose 1 -drc_report_iter_step 5]
if {[info exists ::env(ROUTE_END_ITER)]} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}
set antenna_rounds [expr {[info exists ::env(ROUTE_ANTENNA_ROUNDS)] ? $::env(ROUTE_ANTENNA_ROUNDS) : 0}]
detail_route_with_antennas $diode_cell route $route_args $antenna_rounds

# CHECKS
global_connect
check_supplies
estimate_parasitics -placement
report_slack "detailed route"
puts [format "utilization %.2f%%" [dict get [utilization $block] utilization_pct]]
report_stage route
write_stage route
