source flow/fde/setup.tcl
source flow/lib/flow.tcl
source flow/fde/scan_chains.tcl
source scripts/utilization.tcl

read_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own and clocked them ahead of
# the flops in earlier blocks. Their clock pins are taken off clk_core here
# and hung on the leaf net of the nearest ungated flop once the tree stands,
# so that each macro is clocked with the port flops that face it.
set core_net [[$block findBTerm clk_core] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $core_net && [[$iterm getMTerm] getSigType] ne "POWER"} {
      lappend macro_clock_pins $iterm
    }
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
set ungated_flops {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
    lappend ungated_flops $inst
  }
}
puts "macro clock pins taken off clk_core: [llength $macro_clock_pins], ungated flops: [llength $ungated_flops]"

# TEST MODE BUFFER
# test_mode drives every clock gate and reset bypass. A placement that left
# its port without a buffer gets one here, and repair_design buffers the net.
set test_net [[$block findBTerm test_mode] getNet]
set test_driven 0
foreach iterm [$test_net getITerms] {
  if {[string match *buf* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
    set test_driven 1
  }
}
if {!$test_driven} {
  insert_buffer -buffer_cell $port_buffer -net test_mode -buffer_name test_mode_port_buffer -net_name test_mode_buffered
}

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 60 \
  -apply_ndr none \
  -repair_clock_nets

# MACRO CLOCK PINS ON THE TREE
set hung 0
# Only leaf nets take a macro: a port flop that the tree builder left on a
# branch net had carried an SRAM's clock pin 460 um from the branch buffer,
# at 377 ps of slew at tt.
set leaf_flops {}
foreach flop $ungated_flops {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match *leaf* [[$driver getInst] getName]]} {
    lappend leaf_flops $flop
  }
}
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e18
  foreach flop $leaf_flops {
    lassign [center $flop] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  $iterm connect $leaf
  puts [format "%s/%s on %s (flop %s, %.1f um)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$leaf getName] [$nearest getName] [expr {$best / double($dbu)}]]
  incr hung
}
if {$hung != [llength $macro_clock_pins]} {
  error "only $hung of [llength $macro_clock_pins] macro clock pins were hung on the tree"
}

# CLOCK PORT BUFFERS
# On layout C the clk_core port drove 1 mm of wire from the north edge to the
# root buffer at the middle of the die, at 0.78 ns of slew at ss_100C_1v60
# against the 0.75 ns limit. Each clock port now drives one clkbuf_16 beside
# its pin, which drives the wire to the tree. It sits ahead of every sink, so
# it moves all latencies of its clock alike.
foreach clock {clk_core clk_reg} {
  set pin [[$block findBTerm $clock] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2.0 / $dbu, $core_margin_y + $outer_channel + 2 * $row_height), \
    $core_margin_y + $core_height - $outer_channel - 2 * $row_height)}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $clock -location [list $x $y] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_port
}

# CLOCK SINK BUFFERS
# The tree builder hangs some flops and clock gates on branch nets that also
# drive the next level of the tree, some hundreds of um from the branch
# buffer, and a few leaf nets (clk_reg's among them) reach far. On layout C
# such sinks made the 23 clock pins over 150 ps at tt_025C_1v80, and they
# were the 23 worst of the flow's estimate at ss_100C_1v60 after the tree,
# from 0.17 to 0.28 ns (the next worst 0.16 and 0.14 ns). Each such sink gets
# a clkbuf_2 beside it: every sink on a net that also drives a tree buffer,
# and every sink over 0.20 ns in the estimate. The tree builder's dummy loads
# (clkload*) drive nothing and do not count as tree buffers. The limit was
# 0.15 ns while the estimate took the LEF's wire values; with the fitted ones
# it picked 1,454 of 6,277 sinks of the base (layout D2, runs/wire_rc.rst),
# each 0.2 to 0.3 ns later than its neighbours on the same leaf. A clkbuf_16
# in the kit's Liberty gives 0.65 times its ss_100C_1v60 transition at
# tt_025C_1v80 (0.181 and 0.118 ns into 0.1 pF), so 0.20 ns at ss is about
# 130 ps at tt, under the 150 ps that sign-off allows.
proc is_clock_buffer {inst} {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}
proc is_tree_buffer {inst} {
  if {![is_clock_buffer $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set sink_slew_limit 0.20
estimate_parasitics -placement
set picked {}
set on_branches 0
set slow_sinks 0
foreach pin [get_pins -hierarchical */CLK] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
  set tree_loads 0
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [is_tree_buffer [$load getInst]]} {
      incr tree_loads
    }
  }
  if {$tree_loads > 0} {
    incr on_branches
    lappend picked $pin
  } elseif {[get_property $pin slew_max] > $sink_slew_limit} {
    incr slow_sinks
    lappend picked $pin
  }
}
set index 0
foreach pin $picked {
  lassign [center [[sta::sta_to_db_pin $pin] getInst]] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clksink_buf_$index -net_name clksink_net_$index
  incr index
}
puts "clock sink buffers: $index ($on_branches on nets that also drive the tree, $slow_sinks over $sink_slew_limit ns)"

detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set channel [open $build/reports/clock_skew.rpt w]
puts $channel [capture {
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_min_period
}]
close $channel
puts "after the tree"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Setup is repaired at the slow corner and hold at the fast one. The hold
# margin covers the minimum-RC extraction of sign-off against the flow's
# nominal wire model.
# The setup repair's moves are set in flow/fde/setup.tcl.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence $setup_repair_moves

# AREA RECOVERY
# Cells off the critical paths are sized down, and what that costs in setup
# is repaired again. On layout D3's clock-tree database this took
# utilization from 43.61% to 42.54% in under six minutes, at -0.07 ns
# before and after (runs/route_reserve.rst).
repair_timing -recover_power 100 -setup_margin 0.1
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence $setup_repair_moves
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
restore_sram_chains

detailed_placement
pull_port_flops
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supplies
estimate_parasitics -placement
set port_faults 0
foreach bterm [$block getBTerms] {
  if {![string match {[we]_*} [$bterm getName]]} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach flop [port_flops $bterm] {
    lassign [center $flop] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $port_flop_limit * $dbu} {
      puts "port flop [$flop getName] of [$bterm getName] is over $port_flop_limit um from its pin"
      incr port_faults
    }
  }
}
if {$port_faults} {
  error "$port_faults port flops moved away from their pins"
}
puts [format "utilization %.2f%%" [dict get [utilization $block] utilization_pct]]
report_worst_slack -min
report_stage cts
write_stage cts
