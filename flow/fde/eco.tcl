source flow/fde/setup.tcl
source flow/lib/flow.tcl

set diode_cell sky130_fd_sc_hd__diode_2
set modes {func capture shift}

# The first round repairs the routed layout and the second repairs the
# first round's result on its own extraction, since the reroute of the
# repaired nets moves setup again (-0.063 to -0.026 ns on layout C,
# runs/eco_access.rst).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]

# Every mode is timed from its own SDC, so the flow's merged constraints are
# not read here.
set ::clock_tree_built 1
read_libraries
read_db $build/$eco_input.odb
set_parasitics
set block [ord::get_db_block]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
file delete $build/reports/${eco_output}_slack.rpt $build/reports/${eco_output}_drc.rpt

proc lap {step} {
  global lap_start
  set now [clock seconds]
  if {[info exists lap_start]} {
    puts [format "eco: %s took %d s" $step [expr {$now - $lap_start}]]
  }
  set lap_start $now
}
lap start

# MODES
# OpenROAD holds one SDC at a time. Each mode's SDC is sourced over the one
# before and sets again every clock, port delay, exception and case value
# that the modes share: write_sdc after func, shift, capture and func again
# gave exactly the constraints of a fresh read of func.
proc read_mode {mode} {
  set messages [capture {
    uplevel #0 [list source constraints/fde_$mode.sdc]
  }]
  puts -nonewline $messages
  if {[regexp -line -nocase {^\[?(Warning|Error).*(not found|matches nothing|no objects)} $messages]} {
    error "constraints/fde_$mode.sdc: names match nothing"
  }
}

# Setup WNS and TNS at the slow corner and hold WNS at the fast one, in ns.
proc mode_slack {} {
  set slow [sta::find_scene ss]
  set fast [sta::find_scene ff]
  return [list [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}] \
    [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
}

proc report_modes {label} {
  global build modes eco_output
  set figures {}
  set channel [open $build/reports/${eco_output}_slack.rpt a]
  foreach mode $modes {
    read_mode $mode
    dict set figures $mode [mode_slack]
    set line [format "%-20s %-8s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f" $label $mode {*}[dict get $figures $mode]]
    puts $line
    puts $channel $line
  }
  close $channel
  return $figures
}

# PARASITICS
# The routed layout is timed with the parasitics that the extract stage took
# from it with sign-off's rules, one file a corner. A routed net that the
# files leave unannotated means that they come from another layout, so the
# stage stops.
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne "" ? $::env(ECO_PARASITICS) : "$build/parasitics/$eco_input"}]
foreach {corner name} {ss ss_100C_1v60 ff ff_n40C_1v95} {
  set spef $parasitics/$name.spef
  if {![file exists $spef]} {
    error "no parasitics for $name in $parasitics"
  }
  read_spef -corner $corner $spef
}
set stale 0
foreach line [split [capture {report_parasitic_annotation -report_unannotated}] \n] {
  if {![string match " *" $line]} continue
  set iterm [$block findITerm [string trim $line]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
  incr stale
  if {$stale <= 10} {
    puts "no parasitics for routed net [[$iterm getNet] getName]"
  }
}
if {$stale} {
  error "$stale routed nets have no parasitics in $parasitics"
}
lap "reading the parasitics"

set before_figures [report_modes "before the ECO"]
lap "timing before the ECO"

# DETOURS
# Where global routing saw a region full, the router took a net out of the
# band through a gap and along the outer channel: on layout D the first
# round's reroute led u_engine.coefficient_diff_q[1][1], three pins within
# 173 um, over 3,980 um (0.70 pF), and setup went from -0.08 ns in the
# stage's estimate to -3.21 ns in sign-off's extraction (runs/wire_rc.rst).
# A signal net on a failing setup path whose extracted wire capacitance is
# over what 1.5 times its half-perimeter plus 100 um carries at 0.25 fF/um
# (above every fitted layer value) is routed again with the repaired nets.
proc detoured_nets {block} {
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::find_scene ss]
  set found {}
  foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$end path] pins] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} continue
      set wire_pf [expr {1e12 * [$net wire_capacitance $scene max]}]
      if {$wire_pf < 0.05} continue
      set dbnet [sta::sta_to_db_net $net]
      if {$dbnet eq "NULL" || $dbnet eq "" || [$dbnet getSigType] ne "SIGNAL"} continue
      if {[dict exists $found [$dbnet getName]]} continue
      set xs {}
      set ys {}
      foreach iterm [$dbnet getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [$dbnet getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      if {$wire_pf > 0.25e-3 * (1.5 * $hpwl + 100)} {
        dict set found [$dbnet getName] [list $wire_pf $hpwl]
      }
    }
  }
  return $found
}
read_mode func
set detours [detoured_nets $block]
set channel [open $build/reports/${eco_output}_detours.rpt w]
dict for {name figures} $detours {
  puts $channel [format "%-50s wire %.3f pF  half-perimeter %.0f um" $name {*}$figures]
}
close $channel
puts "eco: [dict size $detours] detoured nets on failing paths (reports/${eco_output}_detours.rpt)"
lap "detours"

# CELLS AND NETS BEFORE THE EDIT
# A net is routed again when its pins differ afterwards, or when one of its
# cells was resized or moved. Pin swaps and removed buffers show up that way
# too.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend entries [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before_pins [net_pins $block]
lap "recording the cells and nets"

# ANTENNAS ON THE DETAILED ROUTES
# Diodes for what the route stage left go in before the timing repair, so
# that one detailed route serves both.
# repair_antennas leaves alone a net that already carries a diode (GRT-0243),
# and the route stage's diodes were counted on global routes, which the
# detailed route outgrew on some nets. So a failing net with diodes loses
# them after the repair, and its wires too, since a wire that still names a
# removed diode's pin stopped the next repair_antennas on a segmentation
# fault. The net is then routed again below, and the repair on the global
# routes counts its diodes afresh.
proc failing_diode_nets {block diode_cell report} {
  set channel [open $report]
  set names [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
  close $channel
  set found {}
  foreach {- name} $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name from $report"
    }
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $diode_cell} {
        lappend diodes $inst
      }
    }
    if {[llength $diodes]} {
      dict set found $name $diodes
    }
  }
  return [list [expr {[llength $names] / 2}] $found]
}

proc strip_diodes {block found} {
  set count 0
  dict for {name diodes} $found {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach inst $diodes {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

proc diode_count {block diode_cell} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode_cell} {
      incr count
    }
  }
  return $count
}
set antenna_nets [check_antennas -report_file $build/reports/${eco_output}_antenna_before.rpt]
puts "antenna nets on the routed layout: $antenna_nets"
if {$antenna_nets} {
  lassign [failing_diode_nets $block $diode_cell $build/reports/${eco_output}_antenna_before.rpt] listed with_diodes
  if {$listed != $antenna_nets} {
    error "eco: check_antennas counted $antenna_nets nets and its report lists $listed"
  }
  release_sram_chains
  repair_antennas $diode_cell -iterations 1 -ratio_margin 10 -allow_congestion
  set stripped [strip_diodes $block $with_diodes]
  puts "eco: $stripped diodes and the wires taken off [dict size $with_diodes] failing nets that had diodes"
  global_connect
  hold_sram_chains
}
lap "antenna repair"

# REPAIR
# Setup is repaired by sizing only. The stage reads extracted parasitics
# and no estimate, so a net that a repair creates counts as free of wire.
# With every move allowed, the repair of layout B cloned a gate 220 um away
# on what became a 0.068 pF wire, and it left -1.943 ns after the reroute
# where it had claimed -0.107. Sizing keeps every net's extracted wire, and
# took the same layout from -0.907 to -0.066 ns (runs/eco_access.rst).
#
# Setup is repaired at ss and hold at ff, one mode at a time. A later mode's
# repair can take slack from an earlier one, so every mode is timed again
# after each pass, and a mode that lost slack below zero is repaired once
# more.
# The global route of the touched nets gets every track that the detailed
# routes leave free. With the route stage's reserve held back as well, the
# first round on layout D gave 132 of its 1,000 rerouted nets a guide over
# three times their half-perimeter plus 100 um, and 118 without the
# reserve; the detour of coefficient_diff_q[1][1] was one of those that
# went.
foreach layer [dict keys $layer_adjustments] {
  set_global_routing_layer_adjustment $layer 0
}
read_mode func
# Layout C's second round left 22 pins between 0.750 and 0.756 ns of slew at
# ss in sign-off, on nets that the round's own diodes and reroutes had
# loaded, so slew and capacitance are repaired with a 10% margin.
repair_design -slew_margin 10 -cap_margin 10
set pending $modes
for {set pass 1} {$pass <= 2 && [llength $pending]} {incr pass} {
  set repaired {}
  foreach mode $pending {
    read_mode $mode
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -setup_margin 0.05 -hold_margin 0.05 -max_buffer_percent 5
    dict set repaired $mode [mode_slack]
  }
  set checked [report_modes "repair pass $pass"]
  set pending {}
  dict for {mode figure} $repaired {
    lassign $figure setup - hold
    lassign [dict get $checked $mode] setup_now - hold_now
    if {($setup_now < 0 && $setup_now < $setup - 0.001) || ($hold_now < 0 && $hold_now < $hold - 0.001)} {
      puts "eco: $mode lost slack to a later mode's repair"
      lappend pending $mode
    }
  }
}
restore_sram_chains
lap "repair"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
lap "legalization"

# TOUCHED NETS
# Pins that stopped an earlier attempt's route on DRT-1231 are listed in
# access_file, and their cells' nets are routed again as well.
set access_file $build/reports/${eco_output}_access_pins.txt
set access_pins {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_pins [split [string trim [read $channel]] \n]
  close $channel
}
set access_nets {}
foreach pin $access_pins {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    error "no instance for pin $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set access_nets [$net getName] $pin
    }
  }
}

# Nets that an earlier attempt's detailed route left in violation are listed
# in drc_file and routed again from their global routes.
set drc_file $build/reports/${eco_output}_drc_nets.txt
set drc_nets {}
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  foreach name [split [string trim [read $channel]] \n] {
    if {[$block findNet $name] eq "NULL"} {
      error "no net $name from $drc_file"
    }
    dict set drc_nets $name 1
  }
  close $channel
}
set touched {}
dict for {name pins} [net_pins $block] {
  set unchanged [expr {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $pins}]
  if {$unchanged && ![dict exists $access_nets $name] && ![dict exists $detours $name] && ![dict exists $drc_nets $name]} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$unchanged && [dict exists $access_nets $name]} {
    puts "eco: routing $name again for pin access at [dict get $access_nets $name]"
  }
  if {$unchanged && [dict exists $drc_nets $name]} {
    puts "eco: routing $name again for a violation that an earlier attempt left"
  }
  lappend touched $net
}
puts "eco: $added cells added, $resized resized, $removed removed, [llength $touched] nets to route again"

# GLOBAL ROUTE OF THE TOUCHED NETS
# A global route of the routed block routes only the nets without wires,
# and counts the detailed routes as used tracks. Where it overflows, the
# routed nets whose guides cross the overflowed gcells or their neighbours
# lose their wires too and are routed again with the rest. On layout D4's
# first round the touched nets alone overflowed 81 tracks in the gap below
# the south-east corner of u_bank2, where the detailed route then held 101
# violations from its 26th iteration on. With the 1,000 nets of those
# gcells added, the same route had no overflow.
proc eco_global_route {report} {
  file delete $report
  grt::clear_route_guides
  utl::teeStringBegin
  global_route -allow_congestion -congestion_report_file $report -verbose
  set log [utl::teeStringEnd]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $log]
  if {![llength $totals]} {
    error "eco: no overflow total in the global router's report"
  }
  return [lindex $totals end]
}

proc congested_boxes {report} {
  set boxes {}
  if {![file exists $report]} {
    return $boxes
  }
  set channel [open $report]
  foreach {- x0 y0 x1 y1} [regexp -all -inline -line {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $channel]] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  close $channel
  return $boxes
}

proc routed_nets_in {block boxes margin} {
  set dbu [$block getDbUnitsPerMicron]
  set rects {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend rects [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
      [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set hit 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

set congestion_file $build/reports/${eco_output}_congestion.rpt
set overflow [eco_global_route $congestion_file]
puts "eco: global route of the touched nets, overflow $overflow"
if {$overflow > 0} {
  set crowded [routed_nets_in $block [congested_boxes $congestion_file] 6.9]
  foreach net $crowded {
    odb::dbWire_destroy [$net getWire]
    lappend touched $net
  }
  set overflow [eco_global_route $build/reports/${eco_output}_congestion_after.rpt]
  puts "eco: [llength $crowded] routed nets in the overflowed gcells routed again, overflow $overflow"
}
lap "global route"

# ANTENNAS ON THE GLOBAL ROUTES OF THE TOUCHED NETS
# On D4's fifth round, 64 of the 67 nets that failed the ratio after the
# detailed route were nets that the round had routed again, from global
# routes that no antenna repair had seen. repair_antennas reads a net
# without wires on its global route: on D4's routed database, with the
# wires of those 66 nets taken off and globally routed again, it put
# diodes on 43 of them at the route stage's margin of 30% (runs/layout_d4.rst).
# Every cell that is already placed is locked meanwhile, so that only the
# diodes move, and a routed net that gains a diode loses its wires and is
# routed again with the rest.
set antenna_pins [net_pins $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set diodes_before [diode_count $block $diode_cell]
release_sram_chains
repair_antennas $diode_cell -iterations 1 -ratio_margin 30 -allow_congestion
hold_sram_chains
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set antenna_diodes [expr {[diode_count $block $diode_cell] - $diodes_before}]
global_connect
set wired 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $antenna_pins $name] && [dict get $antenna_pins $name] eq $pins} continue
  set net [$block findNet $name]
  if {$net in $touched} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
  lappend touched $net
}
# repair_antennas leaves wires made from the global routes on the nets that
# it checked without wires: after it, 395 nets whose pins the round had
# changed carried wires again, and the detailed route stopped in its first
# iteration on DRT-1231 at pins of their neighbours. Those wires go.
set made 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr made
  }
}
puts "eco: $antenna_diodes diodes on the global routes, $wired routed nets gained one, $made wires of the global router taken off"
if {$wired} {
  set overflow [eco_global_route $build/reports/${eco_output}_congestion_antenna.rpt]
  puts "eco: global route after the diodes, overflow $overflow"
}
lap "antennas on the global routes"

# The rerouted nets are timed from their global routes from here on, and
# every other net keeps its extracted parasitics. Where the detailed route
# is unfinished this reads setup too well, because the router detours the
# rerouted nets round its own shorts, so only sign-off's figure counts.
est::set_parasitics_src global_routing
foreach net $touched {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}

# DETAILED ROUTE AND ANTENNAS
# ECO_END_ITER can cap the router's iterations; make leaves the router's
# own end of 64, since D4's fourth round was still falling at a cap of 30.
# A route that stalls can get the rip-up passes below. The antenna rounds
# are those of the route stage, with -allow_congestion added: without it
# repair_antennas withdraws the global router's leave to overflow, and the
# next detailed_route stops on DRT-0352 while the global routes overflow.
set route_args [list -verbose 1]
if {[info exists ::env(ECO_END_ITER)] && $::env(ECO_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_END_ITER)
}
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]

# The router can stop on DRT-1231 at a pin of an untouched cell, on this
# layout even with nothing changed (_58014_/B of the first layout with
# fitted wire values). A second detailed_route in the same session then
# routed the whole block from the start (77,365 violations in its first
# iteration, against 11 in a new session with that cell's nets unrouted), so
# the pin is added to access_file and the stage exits with status 3, which
# make takes as a call for another attempt.
proc eco_detailed_route {route_args} {
  global build access_file eco_output
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/${eco_output}_drc.rpt {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error $message
  }
  set channel [open $access_file a]
  foreach {- pin} $pins {
    puts "eco: $pin has no access point, the next attempt routes its nets again"
    puts $channel $pin
  }
  close $channel
  exit 3
}

# Entries in the router's DRC report, which are fewer than the violations
# that the router counts in its log.
proc violations {report} {
  if {![file exists $report]} {
    return "not reported"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# A route that the router could not clear stops the stage, rather than
# spend an antenna round on it: on the first layout with fitted parasitics
# 3,642 violations stood through all 64 iterations. A few that remain are
# usually a knot that the router cannot undo from where it stands: layout
# D2's first round held three shorts from its 30th iteration to its 58th.
# Up to 50 are then handed to the next attempt, whose global
# route starts the nets in them afresh.
proc violation_nets {report} {
  set channel [open $report]
  set nets {}
  foreach {- name} [regexp -all -inline -line {net:(\S+)} [read $channel]] {
    dict set nets $name 1
  }
  close $channel
  return [dict keys $nets]
}
# The router's report is also written every five iterations
# (${eco_output}_drc.rpt-<iteration>), so that a stalled route can be read
# while it runs.
eco_detailed_route [concat $route_args -drc_report_iter_step 5]
lap "detailed route"
set left [violations $build/reports/${eco_output}_drc.rpt]

# A stalled route is started again in the same session. Layout D4's first
# round held 101 router violations (59 met1 shorts) from its 26th iteration
# to its 28th. The nets named in the report lose their wires, and a new
# detailed_route, which keeps every other net's wires, routes them afresh
# from their guides with the first iterations' wide rip-up boxes.
# ECO_DRC_PASSES sets how many times, ECO_PASS_END_ITER the iterations of
# each (make sets 15). Make sets no passes: on D4's fourth round the first
# pass went from 7 violations to 118 in its first iteration and ended at
# 13, the second ended at 19, as each pass's wide boxes rerouted the named
# nets' neighbours too.
set drc_passes [expr {[info exists ::env(ECO_DRC_PASSES)] ? $::env(ECO_DRC_PASSES) : 3}]
set pass_args [list -verbose 1]
if {[info exists ::env(ECO_PASS_END_ITER)] && $::env(ECO_PASS_END_ITER) ne ""} {
  lappend pass_args -droute_end_iter $::env(ECO_PASS_END_ITER)
}
for {set pass 1} {$pass <= $drc_passes && [string is integer -strict $left] && $left > 0} {incr pass} {
  set names [violation_nets $build/reports/${eco_output}_drc.rpt]
  set ripped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in reports/${eco_output}_drc.rpt"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  puts "eco: rip-up pass $pass: $left violations in the report, [llength $names] nets named, $ripped routed again"
  if {!$ripped} break
  eco_detailed_route $pass_args
  lap "rip-up pass $pass"
  set left [violations $build/reports/${eco_output}_drc.rpt]
}
if {[string is integer -strict $left] && $left > 0 && $left <= 50} {
  set channel [open $drc_file a]
  foreach name [violation_nets $build/reports/${eco_output}_drc.rpt] {
    puts "eco: $name is in a violation, the next attempt routes it again"
    puts $channel $name
  }
  close $channel
  exit 3
}
if {$left ne "0"} {
  error "eco: detailed route left $left violations (reports/${eco_output}_drc.rpt)"
}
# Each round's detailed route starts the router afresh over the whole block:
# on D4's fifth round the first one, for 77 nets and 165 diodes, went from
# 6,303 violations in its first iteration to 509 in its 14th, and stood at
# 138 after 30 iterations and 3 h 50 min. So make runs no round
# (ECO_ANTENNA_ROUNDS=0): the next ECO round, in a session of its own,
# repairs what is left on the detailed routes before its timing repair, and
# its one detailed route serves both. repair_antennas leaves alone a net
# that already carries a diode (GRT-0243), so a round that added no diode
# would route nothing new, and the rounds stop there.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antenna_nets [check_antennas -report_file $build/reports/${eco_output}_antenna.rpt]
  puts "antenna round $round: $antenna_nets nets"
  if {!$antenna_nets} break
  set diodes_before [diode_count $block $diode_cell]
  release_sram_chains
  repair_antennas $diode_cell -iterations 1 -ratio_margin 10 -allow_congestion
  hold_sram_chains
  set added_diodes [expr {[diode_count $block $diode_cell] - $diodes_before}]
  puts "antenna round $round: $added_diodes diodes added"
  if {!$added_diodes} {
    puts "eco: antenna round $round added no diode, so $antenna_nets nets stay for sign-off to judge"
    break
  }
  global_connect
  eco_detailed_route $route_args
  lap "antenna round $round"
  puts "antenna round $round: [violations $build/reports/${eco_output}_drc.rpt] violations in the router's report"
}
set diodes 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] && [[$inst getMaster] getName] eq $diode_cell} {
    incr diodes
  }
}

# CHECKS
global_connect
check_supplies
set after_figures [report_modes "after the ECO"]
set channel [open $build/reports/${eco_output}_summary.rpt w]
foreach mode $modes {
  puts $channel [format "%-8s setup WNS %7.3f -> %7.3f  TNS %9.3f -> %9.3f  hold WNS %7.3f -> %7.3f" $mode \
    [lindex [dict get $before_figures $mode] 0] [lindex [dict get $after_figures $mode] 0] \
    [lindex [dict get $before_figures $mode] 1] [lindex [dict get $after_figures $mode] 1] \
    [lindex [dict get $before_figures $mode] 2] [lindex [dict get $after_figures $mode] 2]]
}
puts $channel "cells_added $added"
puts $channel "cells_resized $resized"
puts $channel "cells_removed $removed"
puts $channel "nets_rerouted [llength $touched]"
puts $channel "detoured_nets_rerouted [dict size $detours]"
puts $channel "diodes_added $diodes"
puts $channel "drc_report_entries_input [violations $build/reports/${eco_input}_drc.rpt]"
puts $channel "drc_report_entries_output [violations $build/reports/${eco_output}_drc.rpt]"
close $channel
puts [read [open $build/reports/${eco_output}_summary.rpt]]
write_stage $eco_output
