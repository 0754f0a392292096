# DETAILED ROUTE WITH ANTENNA ROUNDS
# Diodes added after detailed routing need another route of the nets they
# join. Three rounds cleared the few long nets that remained in earlier blocks.
proc detail_route_with_antennas {diode_cell stage route_args {rounds 3}} {
  global build
  detailed_route -output_drc $build/reports/${stage}_drc.rpt {*}$route_args
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [check_antennas -report_file $build/reports/${stage}_antenna.rpt]
    puts "antenna round $round: $violations nets"
    if {!$violations} break
    release_sram_chains
    repair_antennas $diode_cell -iterations 1 -ratio_margin 10 -allow_congestion
    hold_sram_chains
    global_connect
    detailed_route -output_drc $build/reports/${stage}_drc.rpt {*}$route_args
  }
}
