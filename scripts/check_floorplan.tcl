source flow/fde/setup.tcl
source flow/lib/flow.tcl
source flow/fde/scan_chains.tcl
source scripts/utilization.tcl

read_libraries
read_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build/place.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name faults {detail ""}} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $name: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " and [expr {[llength $faults] - 10}] more" : ""}]"
  } else {
    puts "PASS $name $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}

# UTILIZATION
# Placement leaves the clock tree and timing repair to come, so the placed
# design must sit between the routed target less that growth and the target.
# The growth was 1.21 from placement to the routed layout B with fitted wire
# values and 1.18 to the repaired global routes of layout C, whose placement
# (36.00%) was under the 1.2 allowed before.
set routing_growth_max 1.25
set measure [utilization $block]
set placed [dict get $measure utilization_pct]
set faults {}
if {$placed > $utilization_target || $placed < $utilization_target / $routing_growth_max} {
  lappend faults [format "%.2f%% placed, outside %.2f%% to %.2f%%" $placed [expr {$utilization_target / $routing_growth_max}] $utilization_target]
}
verdict utilization $faults [format "%.2f%%" $placed]

# MACRO ROWS AND ORIENTATION
set faults {}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {row orient wrappers} {south MX {u_ibuf0 u_bank0 u_bank1 u_wgt0} north R0 {u_ibuf1 u_bank2 u_bank3 u_wgt1}} {
  set previous ""
  foreach wrapper $wrappers {
    if {![dict exists $macros $wrapper.u_macro]} {
      lappend faults "$wrapper.u_macro missing"
      continue
    }
    set inst [dict get $macros $wrapper.u_macro]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      lappend faults "$wrapper.u_macro is [$inst getOrient], not $orient"
    }
    if {($row eq "south") != ([$box yMax] < $middle_y)} {
      lappend faults "$wrapper.u_macro is not in the $row row"
    }
    if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMax]} {
      lappend faults "$wrapper.u_macro is not east of [$previous getName]"
    }
    # Port 0 faces the band and port 1 the outer channel.
    set port_y {}
    foreach bus {dout0 dout1} {
      set sum 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {![string match $bus\\\[* [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] - x y
        set sum [expr {$sum + $y}]
        incr count
      }
      dict set port_y $bus [expr {$sum / max($count, 1)}]
    }
    set band_side [expr {$row eq "south" ? [dict get $port_y dout0] > [dict get $port_y dout1] : [dict get $port_y dout0] < [dict get $port_y dout1]}]
    if {!$band_side} {
      lappend faults "$wrapper.u_macro turns port 0 away from the band"
    }
    set previous $inst
  }
}
verdict macro_orientation $faults

# KEEP-OUTS
set faults {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  foreach {side distance} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    if {[um $distance] < $macro_edge_min} {
      lappend faults [format "%s is %.2f um from the %s core edge" $name [um $distance] $side]
    }
  }
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach row {{u_ibuf0 u_bank0 u_bank1 u_wgt0} {u_ibuf1 u_bank2 u_bank3 u_wgt1}} {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    if {![dict exists $macros $west.u_macro] || ![dict exists $macros $east.u_macro]} continue
    set x0 [[[dict get $macros $west.u_macro] getBBox] xMax]
    set x1 [[[dict get $macros $east.u_macro] getBBox] xMin]
    if {[um [expr {$x1 - $x0}]] < $macro_gap - 1.0} {
      lappend faults [format "gap %s to %s is %.2f um" $west $east [um [expr {$x1 - $x0}]]]
    }
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend faults "gap $west to $east has no soft blockage"
    }
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  dict for {name macro} $macros {
    set them [$macro getBBox]
    if {[$box xMin] < [$them xMax] + $halo && [$them xMin] - $halo < [$box xMax] && [$box yMin] < [$them yMax] + $halo && [$them yMin] - $halo < [$box yMax]} {
      lappend faults "[$inst getName] lies in the halo of $name"
    }
  }
}
verdict keep_outs $faults

# PIN SIDES
set faults {}
set band_y0 [tcl::mathfunc::max {*}[lmap name {u_ibuf0 u_bank0 u_bank1 u_wgt0} {[[dict get $macros $name.u_macro] getBBox] yMax}]]
set band_y1 [tcl::mathfunc::min {*}[lmap name {u_ibuf1 u_bank2 u_bank3 u_wgt1} {[[dict get $macros $name.u_macro] getBBox] yMin}]]
set gap_x0 [[[dict get $macros u_bank2.u_macro] getBBox] xMax]
set gap_x1 [[[dict get $macros u_bank3.u_macro] getBBox] xMin]
set north_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  switch -glob $name {
    w_* {set wanted west}
    e_* {set wanted east}
    r_* - clk_* - rst_* {set wanted north}
    default {set wanted south}
  }
  if {$edge ne $wanted} {
    lappend faults "$name on the $edge edge, not $wanted"
    continue
  }
  if {$wanted in {west east} && ($y < $band_y0 || $y > $band_y1)} {
    lappend faults "$name lies outside the central band"
  }
  if {$wanted eq "north"} {
    lappend north_x $x
  }
  if {$name eq "clk_core" && ($x < $gap_x0 || $x > $gap_x1)} {
    lappend faults "clk_core is not above the middle gap"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
        lappend faults "$name has a shape above $top_signal_layer"
      }
    }
  }
}
set north_middle [expr {([tcl::mathfunc::min {*}$north_x] + [tcl::mathfunc::max {*}$north_x]) / 2}]
if {$north_middle < $gap_x0 || $north_middle > $gap_x1} {
  lappend faults "the north pins are not centred on the middle gap"
}
verdict pin_sides $faults

# PORT FLOPS
set faults {}
set farthest 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {[we]_*} $name]} continue
  set box [$bterm getBBox]
  set flops [port_flops $bterm]
  if {![llength $flops]} {
    lappend faults "$name reaches no flop"
  }
  foreach flop $flops {
    lassign [center $flop] x y
    set distance [um [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $port_flop_limit} {
      lappend faults [format "%s flop %s is %.1f um away" $name [$flop getName] $distance]
    }
  }
}
verdict port_flops $faults [format "farthest %.1f um" $farthest]

# SCAN CHAINS
set faults {}
set chained {}
set lengths {}
set first_stages [synchronizer_first_stages $block]
# What a scan net reaches through buffers: scan data pins and the scan port.
# Only cells with an X output count as buffers: the final's netlist puts a
# bufinv (output Y, inverting) on a scan net, and reading its X pin had
# stopped this check with an error on layout FD.
proc scan_successors {net port} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          lappend found port
        }
      }
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD"} {
          lappend found $inst
        } elseif {$pin eq "A" && [string match *buf* [[$inst getMaster] getName]]} {
          set output [$inst findITerm X]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domain ""
  set length 0
  set last ""
  set reached 0
  while {$length <= 2 * $scan_chain_limit} {
    set successors [scan_successors $net $port]
    if {[llength $successors] != 1} {
      lappend faults "chain $chain forks or ends after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $successors] successors)"
      break
    }
    if {$successors eq "port"} {
      set reached 1
      break
    }
    set inst [lindex $successors 0]
    set last $inst
    incr length
    dict set chained [$inst getName] $chain
    set root [clock_root [[clock_pin $inst] getNet]]
    if {$domain eq ""} {
      set domain $root
    } elseif {$root ne $domain} {
      lappend faults "chain $chain mixes $domain and $root at [$inst getName]"
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {!$reached} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length > $scan_chain_limit} {
    lappend faults "chain $chain holds $length flops"
  }
  if {$chain == 0 && $domain ne "clk_reg" || $chain > 0 && $domain ne "clk_core"} {
    lappend faults "chain $chain is clocked by '$domain'"
  }
  if {$last ne "" && $last in $first_stages} {
    lappend faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master isSequential] && ![dict exists $chained [$inst getName]]} {
    lappend faults "[$inst getName] is in no chain"
  }
  if {![$master isBlock] && [$master isSequential] && [$master findMTerm SCD] eq "NULL" && ![string match *lclkp* [$master getName]]} {
    lappend faults "[$inst getName] is not a scan flop"
  }
}
verdict scan_chains $faults "lengths $lengths"

# ROUTING LAYERS
set faults {}
set limits [read [open signoff/fde.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
foreach {name setting} [list signal_layers $signal_layers clock_layers $clock_layers] {
  if {[lindex [split $setting -] end] ne $limit_layer} {
    lappend faults "$name $setting does not end at $limit_layer"
  }
}
if {$top_signal_layer ne $limit_layer} {
  lappend faults "top_signal_layer $top_signal_layer is not $limit_layer"
}
verdict routing_layers $faults "top $limit_layer"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
