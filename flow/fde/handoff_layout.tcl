source flow/fde/setup.tcl

set handoff $build/handoff
read_db $build/final.odb
set block [ord::get_db_block]

# ABSTRACT
# Every layer that the block uses is obstructed over the whole outline,
# except met5. The block's met5 shapes are all supply straps, which the
# abstract carries as the VPWR and VGND pins, so the chip can meet them with
# its own straps and use the space between them.
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef.tmp
set channel [open $handoff/$design.lef.tmp]
set lines [split [read -nonewline $channel] \n]
close $channel
set kept {}
set in_obstruction 0
set skipping 0
set dropped 0
foreach line $lines {
  regexp {^\s*(\S*)\s*(\S*)} $line -> keyword argument
  if {$keyword eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $keyword eq "END"} {
    set in_obstruction 0
    set skipping 0
  } elseif {$in_obstruction && $keyword eq "LAYER"} {
    set skipping [expr {$argument eq "met5"}]
    incr dropped $skipping
  }
  if {!$skipping} {
    lappend kept $line
  }
}
if {$dropped != 1} {
  error "abstract: expected one met5 obstruction, found $dropped"
}
set channel [open $handoff/$design.lef.tmp w]
puts $channel [join $kept \n]
close $channel
file rename -force $handoff/$design.lef.tmp $handoff/$design.lef

# NETLISTS
# The powered netlist keeps every cell of the layout, fill and taps too, for
# LVS. The logical one leaves them out, as the finish stage does.
write_verilog -include_pwr_gnd $handoff/${design}_power.v.tmp
file rename -force $handoff/${design}_power.v.tmp $handoff/${design}_power.v
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $handoff/$design.v.tmp
file rename -force $handoff/$design.v.tmp $handoff/$design.v

# PIN TABLE
# Signal pins by edge, with the centre of each shape, and the supply shapes.
proc microns {dbu} {
  format %.2f [expr {$dbu / 1000.0}]
}

set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        lappend rows [list supply [$bterm getName] $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        continue
      }
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        error "pin [$bterm getName] is not on an edge of the die"
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend rows [list $edge [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
    }
  }
}
set channel [open $handoff/${design}_pins.rpt.tmp w]
puts $channel "# die [microns [$die xMax]] x [microns [$die yMax]] um, origin at the lower left corner"
puts $channel "# edge pin direction layer x y (centre of the pin shape, um)"
foreach edge {west east north south} along {5 5 4 4} {
  foreach row [lsort -real -index $along [lsearch -all -inline -index 0 $rows $edge]] {
    puts $channel [join $row " "]
  }
}
puts $channel "# supply net layer x1 y1 x2 y2 (um)"
foreach row [lsort -real -index 4 [lsearch -all -inline -index 0 $rows supply]] {
  puts $channel [join $row " "]
}
close $channel
file rename -force $handoff/${design}_pins.rpt.tmp $handoff/${design}_pins.rpt
