source flow/fde/setup.tcl
source flow/lib/flow.tcl
source flow/fde/scan_chains.tcl

read_stage pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use

# GLOBAL PLACEMENT
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $place_density

# PORT FLOPS
# West and east port flops must stay within port_flop_limit of their pin. A
# flop can serve several pins (an east output register also takes e_ready on
# its load enable), so each is judged against every pin it serves, and one
# that the placer left further than 60% of the limit from any of them is
# moved to port_flop_inset inside the centre of those pins. Legalization
# then finds it a site.
set flop_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {[we]_*} $name]} continue
  set pin [$bterm getBBox]
  set flops [port_flops $bterm]
  if {![llength $flops]} {
    puts "port $name reaches no flop"
  }
  foreach flop $flops {
    dict lappend flop_pins $flop [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] [string match w_* $name]]
  }
}
set moved 0
dict for {flop pins} $flop_pins {
  set box [$flop getBBox]
  set flop_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set flop_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign $pin pin_x pin_y west
    if {abs($flop_x - $pin_x) + abs($flop_y - $pin_y) > 0.6 * $port_flop_limit * $dbu} {
      set far 1
    }
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  if {!$far} continue
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]
  set inward [expr {$west ? 1 : -1}]
  $flop setLocation [expr {round($centre_x + $inward * ($port_flop_inset * $dbu) - ($inward < 0 ? [$box getDX] : 0))}] [expr {$centre_y - [$box getDY] / 2}]
  incr moved
}
puts "port flops moved: $moved"

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# SCAN CHAINS
set chains [stitch_scan_chains $scan_chain_count $scan_chain_limit]
set channel [open $build/reports/scan_chains.rpt w]
puts $channel "chain length domain first last"
foreach chain $chains {
  puts $channel [join $chain " "]
}
close $channel

# REPAIR
global_connect
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
write_db $build/place_unchecked.odb
check_supplies
check_macros
estimate_parasitics -placement
check_unconstrained
report_stage place
write_stage place
