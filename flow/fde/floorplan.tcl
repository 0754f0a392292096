source flow/fde/setup.tcl
source flow/lib/flow.tcl

read_libraries
read_db $build/synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc snap {value step {offset 0.0}} {
  return [expr {round(($value - $offset) / $step) * $step + $offset}]
}

# DIE AND ROWS
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# MACROS
# Data-flow order from west to east. The south row is mirrored (MX) and the
# north row keeps R0, so that both rows turn their port-0 face (din0, dout0,
# wmask0) towards the central band and the port-1 face (dout1, clk1), which
# has half as many pins, towards an outer channel.
set macro_rows {
  south MX {u_ibuf0 u_bank0 u_bank1 u_wgt0}
  north R0 {u_ibuf1 u_bank2 u_bank3 u_wgt1}
}
set macro_boxes {}
foreach {row orient wrappers} $macro_rows {
  set x [expr {$core_x0 + $row_end}]
  foreach wrapper $wrappers {
    set inst [$block findInst $wrapper.u_macro]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      error "no macro instance $wrapper.u_macro"
    }
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    # The band face pins (1.06 um deep) must lie in one 6.9 um gcell whose
    # band-side edge is outside the macro, so the south row's top edge is
    # 0.8 um below a gcell line and the north row's bottom edge 0.8 um above
    # one. Each macro takes the nearest such line to an outer channel of
    # outer_channel, so the shorter 256x32 macros leave the band taller
    # beside them.
    if {$row eq "south"} {
      set face [expr {round(($core_y0 + $outer_channel + $height + 0.8) / 6.9) * 6.9 - 0.8}]
      set y [snap [expr {$face - $height}] 0.005]
    } else {
      set face [expr {round(($core_y1 - $outer_channel - $height - 0.8) / 6.9) * 6.9 + 0.8}]
      set y [snap $face 0.005]
    }
    set x [snap $x 0.92]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    dict set macro_boxes $wrapper [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set x [expr {$x + $width + $macro_gap}]
  }
}
check_macros

# The row ends keep their rows (12.42 um) for the drivers of the SRAM
# address and mask pins on the end faces of the outer macros (place.tcl),
# which must stand within a few microns of the pin. cut_rows still dropped
# them at a minimum width of 12.26 um, so it is given 5 um.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 5.0

# CHANNEL BLOCKAGES
# Soft blockages fill each gap between macros, so that global placement keeps
# the gaps free for the port-0 wiring and only repair buffers land there.
foreach {row orient wrappers} $macro_rows {
  foreach west [lrange $wrappers 0 end-1] east [lrange $wrappers 1 end] {
    lassign [dict get $macro_boxes $west] - y0 x0 y1
    lassign [dict get $macro_boxes $east] x1 y2 - y3
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu [expr {min($y0, $y2)}]] [dbu $x1] [dbu [expr {max($y1, $y3)}]]]
    $blockage setSoft
  }
}

# PINS
# Pin positions follow from the core alone, so that they stay where they are
# when the netlist or the macro positions change.
set core_middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set core_middle_y [expr {($core_y0 + $core_y1) / 2.0}]

proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins go on tracks, spaced by pitch, centred on middle along the edge.
proc place_edge {edge names middle pitch} {
  global die_x1 die_y1 pin_layer_horizontal pin_layer_vertical
  set count [llength $names]
  set start [expr {$middle - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west  {set layer $pin_layer_horizontal; set location [list 0.6 [snap $along 0.68 0.34]]; set size {1.2 0.3}}
      east  {set layer $pin_layer_horizontal; set location [list [expr {$die_x1 - 0.6}] [snap $along 0.68 0.34]]; set size {1.2 0.3}}
      south {set layer $pin_layer_vertical; set location [list [snap $along 0.46 0.23] 0.6]; set size {0.3 1.2}}
      north {set layer $pin_layer_vertical; set location [list [snap $along 0.46 0.23] [expr {$die_y1 - 0.6}]]; set size {0.3 1.2}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# The handshake pin sits in the middle of its edge, because every port
# flop on the east edge also takes e_ready, and each must stay within
# port_flop_limit of both of its pins.
set west_pins [concat [bus w_i 11] [bus w_carrier 3] w_valid w_first w_last w_ready [bus w_tag 7] [bus w_q 11]]
place_edge west $west_pins $core_middle_y 2.72

set east_pins [concat [bus e_carrier 3] [bus e_i 7] e_valid e_first e_last e_ready [bus e_tag 7] [bus e_q 7]]
place_edge east $east_pins $core_middle_y 2.72

# clk_core sits at the middle of the north edge, above the middle gap of the
# north row, with the register port on either side of it.
set north_west [concat [bus r_wdata 31] [bus r_addr 15] r_write r_req rst_reg_n clk_reg]
set north_east [concat rst_core_n r_ack [bus r_rdata 31]]
set north_pins [concat $north_west clk_core $north_east]
set north_offset [expr {([llength $north_east] - [llength $north_west]) * 1.84 / 2.0}]
place_edge north $north_pins [expr {$core_middle_x + $north_offset}] 1.84

# Each clk_core chain covers one seventh of the core from west to east, and
# its scan pins sit below the middle of that slice. Chain 0 (clk_reg) and the
# mode pins sit west of the middle pair.
set slice [expr {$core_width / 7.0}]
for {set chain 1} {$chain <= 7} {incr chain} {
  set middle [expr {$core_x0 + ($chain - 0.5) * $slice}]
  if {$chain == 4} {
    set middle [expr {$middle + 9.2}]
  }
  place_edge south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $middle 1.84
}
place_edge south [list test_mode scan_en "scan_in\[0\]" "scan_out\[0\]"] [expr {$core_x0 + 3.5 * $slice - 9.2}] 1.84

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# tapcell leaves the row-end rows, under 14 um, without a tap, so each gets
# one at its core edge. No point of such a row is then further than its
# 12.42 um from a tap.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set row_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach x [expr {[dict exists $tapped [$box yMin]] ? [dict get $tapped [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  set x [expr {[$box xMin] == [dbu $core_x0] ? [$box xMin] : [$box xMax] - [$tap_master getWidth]}]
  set tap [odb::dbInst_create $block $tap_master ROW_END_TAP_$row_taps]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr row_taps
}
puts "row-end taps: $row_taps"

# REPORT
set channel [open $build/reports/floorplan.rpt w]
puts $channel "die 0 0 $die_x1 $die_y1"
puts $channel "core $core_x0 $core_y0 $core_x1 $core_y1"
dict for {wrapper box} $macro_boxes {
  set inst [$block findInst $wrapper.u_macro]
  puts $channel "macro $wrapper.u_macro [[$inst getMaster] getName] [$inst getOrient] $box"
}
close $channel
write_stage floorplan
