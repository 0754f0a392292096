# DETAILED ROUTE WITH ANTENNA ROUNDS
# Diodes added after detailed routing need another route of the nets they
# join. Three rounds cleared the few long nets that remained in earlier blocks.
# ROUTE_ANTENNA_ROUNDS=0 leaves them to sign-off in a run that is known to be
# dirty, where each round would cost another full detailed route.
proc detail_route_with_antennas {diode_cell stage route_args} {
  global build
  set rounds [expr {[info exists ::env(ROUTE_ANTENNA_ROUNDS)] ? $::env(ROUTE_ANTENNA_ROUNDS) : 3}]
  detailed_route -output_drc $build/reports/${stage}_drc.rpt {*}$route_args
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [check_antennas -report_file $build/reports/${stage}_antenna.rpt]
    puts "antenna round $round: $violations nets"
    if {!$violations} break
    repair_antennas $diode_cell -iterations 1 -ratio_margin 10
    global_connect
    detailed_route -output_drc $build/reports/${stage}_drc.rpt {*}$route_args
  }
}
