# LIBRARIES
proc read_libraries {} {
  global tech_lef cell_lef sram_lefs cell_libs sram_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  # Setup is repaired at the slow corner and hold at the fast one. The SRAMs
  # have one typical view, which serves every corner with its own derate.
  define_corners ss ff
  foreach corner {ss ff} {
    read_liberty -corner $corner [dict get $cell_libs $corner]
    foreach lib $sram_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Runs a script in the caller's scope and returns what it printed. Unlike
# with_output_to_variable, an error in the script is raised again.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    return -options $options $result
  }
  return $text
}

proc read_constraints {} {
  # A name that matches nothing only warns in OpenSTA, so the SDC's messages
  # are caught and such a warning stops the stage.
  set messages [capture {
    uplevel #0 {
      source constraints/fde_clocks.sdc
      source constraints/fde_ports.sdc
    }
  }]
  puts -nonewline $messages
  # The flow times the functional clocks with scan_en and test_mode free, so
  # that shift paths get hold repair and both nets get buffered. Both are
  # static in the functional mode and change only under the 40 ns test clock,
  # so their paths are timed over three clk_core periods (36.4 ns).
  set_multicycle_path -setup 3 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 2 -from [get_ports {scan_en test_mode}]
  # Into clk_reg the clock-crossing limit of one clk_core period takes
  # precedence over the multicycle, so the same three periods are given as
  # a maximum delay. Repair at global route had chased test_mode into the
  # register file at -0.7 ns, a path that only the test modes time.
  global core_period
  set_max_delay [expr {3 * $core_period}] -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks clk_reg]
  set misses [regexp -all -line -nocase {^\[?(Warning|Error).*(not found|matches nothing|no objects)} $messages]
  if {$misses} {
    error "constraints: $misses names match nothing"
  }
}

# The technology LEF's wire values read about half of the capacitance and
# resistance that sign-off extracts with the kit's calibre rules, so setup
# met at global route missed by 3 ns after routing. The layer values are
# fitted to sign-off's extraction of a routed layout (runs/layer_rc.rst).
# The wire values for placement and the clock tree are set in the same file
# for each corner: set_wire_rc -layers reads the LEF's values, not the
# fitted ones, and had timed every stage before global routing with about a
# quarter of the fitted RC product (runs/wire_rc.rst).
proc set_parasitics {} {
  global signal_layers clock_layers
  source flow/lib/layer_rc.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc read_stage {stage} {
  global build
  read_libraries
  read_db $build/$stage.odb
  read_constraints
  set_parasitics
}

proc write_stage {stage} {
  global build
  write_db $build/$stage.odb.tmp
  file rename -force $build/$stage.odb.tmp $build/$stage.odb
}

# PORTS
# The flops behind a port, through any buffers. An input that reaches no
# flop that way (e_ready, which drives only the load enables of the east
# output and skid registers) is traced through up to six gates instead,
# to the data and enable pins of the flops that it loads.
proc port_flops {bterm} {
  set found [port_flops_through $bterm buffers]
  if {![llength $found] && [$bterm getIoType] eq "INPUT"} {
    set found [port_flops_through $bterm gates]
  }
  return $found
}

proc port_flops_through {bterm kind} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set depth_limit [expr {$kind eq "buffers" ? 8 : 6}]
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < $depth_limit && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isSequential]} {
          if {$input && ($pin eq "D" || ($kind eq "gates" && $pin eq "DE"))} {
            lappend found $inst
          } elseif {!$input && $pin in {Q Q_N}} {
            lappend found $inst
          }
        } elseif {$kind eq "buffers" && [string match *buf* [$master getName]]} {
          set through [$inst findITerm [expr {$input ? "X" : "A"}]]
          if {$through ne "NULL" && $through ne $iterm && [$through getNet] ne "NULL"} {
            lappend next [$through getNet]
          }
        } elseif {$kind eq "gates" && $input && ![$master isBlock] && [$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net_name [[$output getNet] getName]
            if {$net_name in $seen} continue
            lappend seen $net_name
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# West and east port flops must stay within port_flop_limit of their pin. A
# flop can serve several pins (an east output register also takes e_ready on
# its load enable), so each is judged against every pin it serves. One that
# lies further than the given fraction of the limit from any of them gets a
# target port_flop_inset inside the centre of those pins. Returns a dict of
# flop to target corner.
proc port_flop_targets {fraction} {
  global port_flop_limit port_flop_inset
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
  set targets [dict create]
  dict for {flop pins} $flop_pins {
    set box [$flop getBBox]
    set flop_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set flop_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign $pin pin_x pin_y west
      if {abs($flop_x - $pin_x) + abs($flop_y - $pin_y) > $fraction * $port_flop_limit * $dbu} {
        set far 1
      }
      incr sum_x $pin_x
      incr sum_y $pin_y
    }
    if {!$far} continue
    set centre_x [expr {$sum_x / [llength $pins]}]
    set centre_y [expr {$sum_y / [llength $pins]}]
    set inward [expr {$west ? 1 : -1}]
    dict set targets $flop [list [expr {round($centre_x + $inward * ($port_flop_inset * $dbu) - ($inward < 0 ? [$box getDX] : 0))}] \
      [expr {$centre_y - [$box getDY] / 2}]]
  }
  return $targets
}

# Legalization in a dense east or west end can push a port flop far from
# its target: on the first layout of the cell-delay netlist an east output
# flop ended 103.8 um from e_ready's pin. Each port flop over 90% of the
# limit goes back to its target and is legalized alone, with every other
# cell locked, so that it takes the nearest free sites. Returns the count.
proc pull_port_flops {} {
  set block [ord::get_db_block]
  set targets [port_flop_targets 0.9]
  if {![dict size $targets]} {
    return 0
  }
  set pulled [dict create]
  dict for {flop target} $targets {
    $flop setLocation {*}$target
    dict set pulled [$flop getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $pulled [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "port flops pulled back to their pins: [dict size $targets]"
  return [dict size $targets]
}

# CHECKS
proc check_unconstrained {} {
  set report [capture {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }]

  # check_setup lists a flop input whose only start is an asynchronous input
  # port, although the port's set_max_delay times it (the core reset pin into
  # the clk_reg side's synchronizer). Such an endpoint is taken off the list
  # when a max-delay path reaches it.
  set kept {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} continue
    if {$name ne "" && [llength [get_pins -quiet $name]]} {
      set paths [capture {report_checks -to [get_pins $name] -path_delay max -format full}]
      if {[regexp -line {^\s+[\d.-]+\s+[\d.-]+\s+max_delay$} $paths]} {
        puts "endpoint held by set_max_delay: $name"
        continue
      }
    }
    lappend kept $line
  }
  set report [join $kept \n]
  puts -nonewline $report
  if {[string trim $report] ne ""} {
    error "timing setup is incomplete (see check_setup above)"
  }
}

# The first cell of each SRAM pin chain (place.tcl) cannot be dont_touch,
# and power recovery and repair_design downsized it (buf_8 to buf_1 on
# layout E's clock stage, 0.052 ns at 27 pins), so it gets its master back
# after each repair, before legalization.
proc restore_sram_chains {} {
  global sram_drivers
  set first [lindex $sram_drivers 0]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sram_driver_\d+_0$} [$inst getName]] && [[$inst getMaster] getName] ne $first} {
      replace_cell [$inst getName] $first
      incr count
    }
  }
  puts "SRAM chains: $count first cells restored to $first"
}

# repair_antennas stops (ODB-0373) where it would put a diode on a
# dont_touch net, so the chains are released around it, and a diode may go
# on a chain net like any other.
proc release_sram_chains {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[string match sram_driver_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sram_driver_* [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}

proc hold_sram_chains {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^sram_driver_\d+_net\d$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sram_driver_\d+_[12]$} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on a supply net"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
  set faults 0
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![$macro isFixed]} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        puts "macros $name and [$other getName] overlap"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  return [llength $macros]
}

# REPORTS
proc report_stage {stage} {
  global build
  set report $build/reports/$stage.rpt
  set text [capture {
    report_design_area
    report_tns
    report_wns
    report_worst_slack -max
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  }]
  set channel [open $report w]
  puts $channel $text
  close $channel
  puts $text
}
