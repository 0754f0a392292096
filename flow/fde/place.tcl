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
# West and east port flops must stay within port_flop_limit of their pin.
# Any that the placer left further than 60% of that away are moved to
# port_flop_inset inside the pin, and legalization then finds them a site.
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {[we]_*} $name]} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set flops [port_flops $bterm]
  if {![llength $flops]} {
    puts "port $name reaches no flop"
  }
  foreach flop $flops {
    set box [$flop getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance <= 0.6 * $port_flop_limit * $dbu} continue
    set inward [expr {[string match w_* $name] ? 1 : -1}]
    $flop setLocation [expr {round($pin_x + $inward * ($port_flop_inset * $dbu) - ($inward < 0 ? [$box getDX] : 0))}] [expr {$pin_y - [$box getDY] / 2}]
    incr moved
  }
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
