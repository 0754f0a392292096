source flow/fde/setup.tcl
source flow/lib/flow.tcl

set corners $::env(HANDOFF_CORNERS)
set modes $::env(HANDOFF_MODES)
set handoff $build/handoff
set faults 0

proc fault {text} {
  global faults
  puts "handoff: $text"
  incr faults
}

# FILES
set files [list $design.gds $design.lef $design.v ${design}_power.v ${design}_pins.rpt]
foreach corner $corners {
  lappend files ${design}_$corner.lib ${design}_$corner.spef
}
foreach mode $modes {
  lappend files ${design}_$mode.sdc
}
foreach name $files {
  set path $handoff/$name
  if {![file exists $path]} {
    fault "$name is missing"
  } elseif {[file size $path] == 0} {
    fault "$name is empty"
  } else {
    puts [format "%-32s %12d bytes" $name [file size $path]]
  }
}
if {$faults} {
  error "$faults hand-off files are missing or empty"
}

foreach corner $corners {
  set channel [open $handoff/${design}_$corner.spef]
  set header [read $channel 200]
  close $channel
  if {![regexp "\\*DESIGN \"$design\"" $header]} {
    fault "${design}_$corner.spef does not name the design $design"
  }
}

# ABSTRACT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_lef $handoff/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$design.lef has no macro $design"
}
if {[$master getType] ne "BLOCK"} {
  fault "$design.lef: class [$master getType], not BLOCK"
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    if {$layers ne "met5"} {
      fault "$design.lef: supply pin $name on $layers, not met5"
    }
  } else {
    dict set lef_pins $name [string tolower [$mterm getIoType]]
    if {[llength $layers] != 1 || $layers ni {met2 met3}} {
      fault "$design.lef: pin $name on $layers"
    }
  }
}
if {[lsort $supply_pins] ne {VGND VPWR}} {
  fault "$design.lef: supply pins are [lsort $supply_pins], not VGND and VPWR"
}
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
foreach layer {met1 met2 met3 met4} {
  if {$layer ni $obstructed} {
    fault "$design.lef: no obstruction on $layer"
  }
}
if {"met5" in $obstructed} {
  fault "$design.lef: met5 is obstructed"
}
puts "$design.lef: [dict size $lef_pins] signal pins, supply pins [lsort $supply_pins], obstructions on [join $obstructed {, }]"

# TIMING MODELS
foreach corner $corners {
  set library ${design}_$corner
  read_liberty $handoff/$library.lib
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fault "$library.lib has no cell $design"
    continue
  }
  set lib_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port name] in $supply_pins} continue
    if {![$port is_bus]} {
      dict set lib_pins [$port name] [sta::liberty_port_direction $port]
      continue
    }
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set lib_pins [$member name] [sta::liberty_port_direction $member]
    }
    $members finish
  }
  $ports finish
  foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $lib_pins $name]} {
      fault "$library.lib: no pin $name"
    } elseif {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
      fault "$library.lib: pin $name is [dict get $lib_pins $name], the abstract's is [dict get $lef_pins $name]"
    }
  }
  foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} {
      fault "$library.lib: pin $name is not in the abstract"
    }
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {!$arcs} {
    fault "$library.lib: cell $design has no timing arcs"
  }
  puts "$library.lib: cell $design, [dict size $lib_pins] pins, $arcs timing arc sets"
}

# NETLISTS AND CONSTRAINTS
# Each mode's SDC is read against the logical netlist, so that every name
# it refers to is found there. The powered netlist is linked last, because
# linking the logical one after it did not finish in 30 minutes.
read_liberty [dict get $cell_libs tt]
foreach lib $sram_libs {
  read_liberty $lib
}
proc link_netlist {netlist supplies} {
  global design handoff lef_pins
  read_verilog $handoff/$netlist
  link_design $design
  set block [ord::get_db_block]
  set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
  if {$ports ne [lsort [concat [dict keys $lef_pins] $supplies]]} {
    fault "$netlist: ports differ from the abstract's pins"
  }
  puts "$netlist: [llength $ports] ports, [llength [$block getInsts]] instances"
}

link_netlist $design.v {}
foreach mode $modes {
  set messages [capture {
    read_sdc $handoff/${design}_$mode.sdc
  }]
  puts -nonewline $messages
  set misses [regexp -all -line -nocase {^\[?(Warning|Error)} $messages]
  if {$misses} {
    fault "${design}_$mode.sdc: $misses warnings or errors on $design.v"
  }
  puts "${design}_$mode.sdc: read on $design.v"
}
link_netlist ${design}_power.v $supply_pins

if {$faults} {
  error "$faults faults in the hand-off views"
}
puts "handoff: every view read back"
