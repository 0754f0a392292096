source flow/fde/setup.tcl
source flow/lib/flow.tcl
source flow/fde/scan_chains.tcl

read_stage pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use

# PORT FLOP STRIPS
# Legalization in the dense east end pushed an east output flop 103.8 um
# from e_ready's pin on the first layout of the cell-delay netlist, and a
# legalization of the far port flops alone, every other cell locked, still
# moved them up to 60 um: the placed band leaves no gap of a flop's width
# between the tap cells near the pins. A strip along each of the west and
# east pin groups, from the core edge port_flop_strip inwards and 40 um
# beyond the group's end pins, is closed to global placement and opened
# again before the port flops move to their targets, which lie inside it.
set core [$block getCoreArea]
set strips {}
foreach side {w e} {
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string match ${side}_* [$bterm getName]]} {
      set pin [$bterm getBBox]
      lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
  }
  set y0 [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - round(40 * $dbu))}]
  set y1 [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + round(40 * $dbu))}]
  if {$side eq "w"} {
    set x0 [$core xMin]
    set x1 [expr {[$core xMin] + round($port_flop_strip * $dbu)}]
  } else {
    set x0 [expr {[$core xMax] - round($port_flop_strip * $dbu)}]
    set x1 [$core xMax]
  }
  lappend strips [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}

# MACRO FACE STRIPS
# Partial blockages, which only global placement reads.
if {$place_face_density ne ""} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set depth [expr {round($place_face_depth * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
      set y0 [expr {[$box yMin] - $depth}]
      set y1 [$box yMin]
    } else {
      set y0 [$box yMax]
      set y1 [expr {[$box yMax] + $depth}]
    }
    set strip [odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] $y1]
    $strip setMaxDensity [expr {100.0 * $place_face_density}]
    lappend strips $strip
  }
}

# SRAM INPUT DRIVERS
# The macros' Liberty limits the slew at their address and mask pins to
# 0.04 ns, measured from 10% to 90%, which is 0.030 ns in the cells'
# 20% to 80%. At the slow corner only a clkinv_16 with an input slew of
# about 0.05 ns and a few microns of wire meets it, so each such pin gets a
# chain of buf_8, inv_16 and clkinv_16 beside it. The chains are legalized
# alone and fixed before global placement, which places the logic round
# them. No buffer meets the limit, and repair_design stops (RSZ-0090) on a
# net into these pins that it may change, so the nets of each chain and its
# last two cells are dont_touch. The first cell is not: the resizer stops
# (RSZ-3006) where it would buffer a net in front of a dont_touch load, and
# the dont_touch net behind the buf_8 keeps it from being removed.
set db [ord::get_db]
set row [expr {round($row_height * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set driver_masters [lmap name $sram_drivers {$db findMaster $name}]
set drivers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "no shape for [$macro getName]/[[$iterm getMTerm] getName]"
    }

    # Stages from the logic to the pin, each on a net of its own.
    set name sram_driver_[expr {[llength $drivers] / [llength $driver_masters]}]
    $iterm disconnect
    set input $net
    set stage 0
    set chain {}
    foreach master $driver_masters {
      set inst [odb::dbInst_create $block $master ${name}_$stage]
      set output [odb::dbNet_create $block ${name}_net$stage]
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] ne "SIGNAL"} continue
        $pin connect [expr {[$pin isOutputSignal] ? $output : $input}]
      }
      lappend chain $inst
      set input $output
      incr stage
    }
    $iterm connect $input

    # The last stage stands outside the halo at the face nearest to the pin,
    # and each earlier one a row or a cell further out.
    set faces [dict create \
      south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}] \
      west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}]]
    set face [lindex [lsort -stride 2 -index 1 -integer $faces] 0]
    set offset 0
    foreach inst [lreverse $chain] {
      set width [[$inst getMaster] getWidth]
      switch $face {
        south {set location [list [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $halo - $row - $offset * $row}]]}
        north {set location [list [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $halo + $offset * $row}]]}
        west  {set location [list [expr {[$box xMin] - $halo - $width - $offset}] [expr {$pin_y - $row / 2}]]}
        east  {set location [list [expr {[$box xMax] + $halo + $offset}] [expr {$pin_y - $row / 2}]]}
      }
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      set offset [expr {$face in {south north} ? $offset + 1 : $offset + $width}]
    }
    lappend drivers {*}$chain
  }
}

# The detailed placer legalizes the whole design or nothing, and nothing but
# the taps and macros is placed yet, so each cell of a chain takes the free
# sites nearest to its target here, in the rows within ten of it. The last
# stages go first, so that the cells at a group of close pins stack in rows
# beside the macro rather than spread along it.
set free_rows [dict create]
foreach row_object [$block getRows] {
  set row_box [$row_object getBBox]
  dict lappend free_rows [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [$row_object getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set inst_box [$inst getBBox]
  foreach y [dict keys $free_rows] {
    if {$y >= [$inst_box yMin] && $y < [$inst_box yMax]} {
      dict lappend taken $y [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
}
set site [expr {round($site_width * $dbu)}]

proc free_x {segment used width target site} {
  global core_margin_x dbu
  lassign $segment x0 x1
  set origin [expr {round($core_margin_x * $dbu)}]
  set best ""
  set candidates [list $target]
  foreach interval $used {
    lappend candidates [expr {[lindex $interval 0] - $width}] [lindex $interval 1]
  }
  foreach x $candidates {
    set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
    set x [expr {max($x0, min($x1 - $width, $x))}]
    set clear 1
    foreach interval $used {
      if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($x - $target) < abs($best - $target))} {
      set best $x
    }
  }
  return $best
}

set stages [llength $driver_masters]
set order {}
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  for {set index $stage} {$index < [llength $drivers]} {incr index $stages} {
    lappend order [lindex $drivers $index]
  }
}
foreach inst $order {
  lassign [$inst getLocation] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach y [dict keys $free_rows] {
    if {abs($y - $target_y) > 10 * $row} continue
    set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach segment [dict get $free_rows $y] {
      set x [free_x $segment $used $width $target_x $site]
      if {$x eq ""} continue
      set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y [lindex $segment 2]]
      }
    }
  }
  if {$best eq ""} {
    error "no free sites near [$inst getName]"
  }
  lassign $best - x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
}

# global_connect skips dont_touch cells, so the supplies go on first.
global_connect
hold_sram_chains
puts "SRAM input drivers: [expr {[llength $drivers] / [llength $driver_masters]}] chains"

# ROW ENDS
# The row ends hold rows only for the chains above. Open to global
# placement, the final revision's face strips pushed 2,327 cells into them
# and the outer channels on layout FE, and the moves out of the channels
# below then overfilled the band (1,386 global-route overflows, -35.8 ns).
# They are closed to it like the port flop strips.
set row_end_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [expr {[$box yMin] < ([$core yMin] + [$core yMax]) / 2 ? "south" : "north"}]
  if {![dict exists $row_end_boxes $key]} {
    dict set row_end_boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $row_end_boxes $key] x0 y0 x1 y1
  dict set row_end_boxes $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
dict for {key box} $row_end_boxes {
  lassign $box x0 y0 x1 y1
  set y0 [expr {$y0 - $halo}]
  set y1 [expr {$y1 + $halo}]
  lappend strips [odb::dbBlockage_create $block [$core xMin] $y0 $x0 $y1]
  lappend strips [odb::dbBlockage_create $block $x1 $y0 [$core xMax] $y1]
}

# GLOBAL PLACEMENT
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $place_density
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}

# OUTER CHANNELS
# Global placement fills the channels outside the macro rows with about
# 10,000 band cells, whose nets then cross the macros and overflowed global
# routing there (17,389 overflows, nearly all over the macros). The channels
# are kept for the port-1 cells: every channel cell that is not on a net of a
# macro pin is moved out of them, and the port-1 cells and the west and east
# port flops stay where they are. This runs ahead of scan stitching: done
# after it (in the clock stage, as first built), it left the chains stitched
# through the channels, and about 60 scan links crossed the north row.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set south_bottom [$core yMax]
set north_top [$core yMin]
set row_x0 [$core xMax]
set row_x1 [$core xMin]
set south_face [$core yMin]
set north_face [$core yMax]
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle_y} {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set south_face [expr {max($south_face, [$box yMax])}]
    lappend channels [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
  } else {
    set north_top [expr {max($north_top, [$box yMax])}]
    set north_face [expr {min($north_face, [$box yMin])}]
    lappend channels [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
  }
  set row_x0 [expr {min($row_x0, [$box xMin])}]
  set row_x1 [expr {max($row_x1, [$box xMax])}]
}
# The channels beside the shorter 256x32 macros reach 19 um further in than
# the strips below and above the rows.
lappend channels [list $row_x0 [$core yMin] $row_x1 $south_bottom] [list $row_x0 $north_top $row_x1 [$core yMax]]

# The row ends are passages for port-1 nets like the gaps. Input rotator
# logic placed in the 37 um west ends detoured around the macros and missed
# setup by 6 ns at global-route parasitics, so the row ends are cleared too.
foreach {y0 y1} [list [$core yMin] $south_face $north_face [$core yMax]] {
  lappend channels [list [$core xMin] $y0 $row_x0 $y1] [list $row_x1 $y0 [$core xMax] $y1]
}

proc in_channel {inst} {
  global channels
  lassign [center $inst] x y
  foreach box $channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc on_macro_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# PORT FLOPS
# Each port flop that the placer left further than half the limit from a
# pin it serves is moved to its target (port_flop_targets, flow.tcl). In
# the densest bins of the 469-row core's band, legalization pushed such
# flops up to 97 um from a pin, so they are pulled back after legalization
# here and again at the clock stage, which checks the limit.
set moved 0
dict for {flop target} [port_flop_targets 0.5] {
  $flop setLocation {*}$target
  incr moved
}
puts "port flops moved: $moved"

# The placer pulls about 40% of the port-1 flops through the gaps into the
# band, up to 950 um from their macro pin, because their other nets are
# there. Each cell on a short net of an outer-face pin is moved into the
# channel, 8 um outside the face at the pin's x, and stays there with the
# other port-1 cells while the rest of the channel leaves.
set moved_out {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set south [expr {[$box yMax] < $middle_y}]
  set macro_middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 4} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found || ($south ? $pin_y > $macro_middle : $pin_y < $macro_middle)} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed] || [in_channel $inst]} continue
      set cell [$inst getBBox]
      set y [expr {$south ? [$box yMin] - round(8 * $dbu) - [$cell getDY] : [$box yMax] + round(8 * $dbu)}]
      $inst setLocation [expr {$pin_x - [$cell getDX] / 2}] $y
      lappend moved_out $inst
    }
  }
}
puts "port-1 cells moved into the outer channels: [llength $moved_out]"

set locked {}
set leaving {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
  if {![in_channel $inst]} continue
  if {[on_macro_net $inst]} {
    lappend locked $inst
  } else {
    lappend leaving $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {[we]_*} [$bterm getName]]} {
    lappend locked {*}[port_flops $bterm]
  }
}
puts "outer channels: [llength $leaving] cells leave, [llength $locked] port-1 and port cells stay"

# Each cell that leaves goes to the mean position of the cells and pins that
# it meets outside the leaving set, or beside the channel where that mean
# falls inside one, and legalization gives it a site. Incremental global
# placement did this in the 469-row core, but in the 500-row core it set its
# own target density of 0.48 (the utilization plus one point), below the
# band's, and diverged (GPL-0307).
set leaving_names [dict create]
foreach inst $leaving {
  dict set leaving_names [$inst getName] 1
}
foreach inst $leaving {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $leaving_names [$neighbour getName]] || [[$neighbour getMaster] isBlock]} continue
      lassign [center $neighbour] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      incr sum_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      incr sum_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      incr count
    }
  }
  set box [$inst getBBox]
  if {$count} {
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
  } else {
    lassign [center $inst] x y
  }
  set x [expr {max([$core xMin], min([$core xMax] - [$box getDX], $x - [$box getDX] / 2))}]
  set y [expr {$y - [$box getDY] / 2}]
  $inst setLocation $x $y
  if {[in_channel $inst]} {
    set y [expr {$y < $middle_y ? $south_face + $halo : $north_face - $halo - [$box getDY]}]
    $inst setLocation $x $y
  }
}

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

# CI takes the flow through global placement and the scan chains, without
# repair, into a database of its own. The cells are still legalized, because
# the global placer leaves some in the macro halos.
set ci_stop [expr {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"}]

# REPAIR
if {!$ci_stop} {
  global_connect
  estimate_parasitics -placement
  repair_design
  repair_tie_fanout -separation 5 $tie_cell/LO
  repair_tie_fanout -separation 5 $tie_cell/HI
  restore_sram_chains
}

# DETAILED PLACEMENT
detailed_placement
pull_port_flops
if {!$ci_stop} {
  optimize_mirroring
}
check_placement -verbose

# CHECKS
global_connect
write_db $build/place_unchecked.odb
check_supplies
check_macros
estimate_parasitics -placement
check_unconstrained
if {$ci_stop} {
  write_db $build/place_global.odb
  exit
}
report_stage place
write_stage place
