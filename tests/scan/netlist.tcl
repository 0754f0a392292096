set database $::env(SCAN_DB)
set out $::env(SCAN_OUT)
set report_file $::env(SCAN_REPORT)
source tests/scan/trace.tcl

read_db $database
set block [ord::get_db_block]

# NETLIST
# Cells without signal pins (taps, fill, decap) are left out of the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $out/fde_scan.v

# PORTS OF THE BENCH
set driven {clk_core clk_reg rst_core_n rst_reg_n test_mode scan_en scan_in scan_out}
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set base $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  dict set directions $base [$bterm getIoType]
  if {![dict exists $widths $base] || [dict get $widths $base] < $bit + 1} {
    dict set widths $base [expr {$bit + 1}]
  }
}
foreach port $driven {
  if {![dict exists $widths $port]} {
    error "the database has no port $port"
  }
}
set channel [open $out/dut.vh w]
puts $channel "fde dut ("
set connections {}
foreach port $driven {
  lappend connections "  .$port\($port\)"
}
foreach port [lsort [dict keys $widths]] {
  if {$port in $driven} continue
  if {[dict get $directions $port] eq "INPUT"} {
    lappend connections "  .$port\([dict get $widths $port]'d0\)"
  } else {
    lappend connections "  .$port\(\)"
  }
}
puts $channel [join $connections ",\n"]
puts $channel ");"
close $channel

# CHAIN TRACE
set chain_count [dict get $widths scan_in]
set chained [dict create]
set traced {}
set trace_channel [open $out/trace.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $block $chain] flops inverted status
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $chained $name] && $status eq "ok"} {
      set status "shares $name with chain [dict get $chained $name]"
    }
    dict set chained $name $chain
  }
  lappend traced [list $chain [llength $flops] $inverted $status]
  puts $trace_channel "chain $chain length [llength $flops] inverted $inverted: $status"
}

# SCAN FLOPS ON NO CHAIN
set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SCD] eq "NULL"} continue
  if {![dict exists $chained [$inst getName]]} {
    if {$loose < 10} {
      puts $trace_channel "scan flop [$inst getName] is on no chain"
    }
    incr loose
  }
}
puts $trace_channel "scan flops on no chain: $loose"
close $trace_channel

# REPORT OF THE STITCH
set reported [dict create]
set channel [open $report_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain length]} {
    dict set reported $chain $length
  }
}
close $channel

# PARAMETERS OF THE BENCH
# A length that the trace could not find is -1, and the bench then expects
# the report's length.
set channel [open $out/chains.vh w]
puts $channel "localparam CHAINS = $chain_count;"
puts $channel "localparam REPORTED_CHAINS = [dict size $reported];"
close $channel
set channel [open $out/lengths.vh w]
puts $channel "task load_chains;"
puts $channel "begin"
foreach item $traced {
  lassign $item chain length inverted status
  set report_length [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : -1}]
  set netlist_length [expr {$status eq "ok" ? $length : -1}]
  puts $channel "  netlist_length\[$chain\] = $netlist_length;"
  puts $channel "  report_length\[$chain\] = $report_length;"
  puts $channel "  inverted\[$chain\] = $inverted;"
}
puts $channel "  loose_flops = $loose;"
puts $channel "end"
puts $channel "endtask"
close $channel

# SHIFT CONE
# With SCE high the scan mux ignores D and DE, so the shift netlist keeps
# only the cells that drive the other flop inputs, the clock gates and
# scan_out. Anything that only feeds D or DE is removed and those pins float,
# which can make the shift fail but never pass.
set keep [dict create]
set front {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  dict set keep [$inst getName] 1
  set scan [expr {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {$scan && [[$iterm getMTerm] getName] in {D DE}} continue
    lappend front [$iterm getNet]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend front [$bterm getNet]
  }
}
set seen [dict create]
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $keep [$inst getName]]} continue
    dict set keep [$inst getName] 1
    if {[[$inst getMaster] isBlock]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend front [$input getNet]
      }
    }
  }
}
# The SRAM pin chains are dont_touch, which odb enforces when a cell goes.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "shift netlist keeps [dict size $keep] instances and drops $removed"
write_verilog $out/fde_shift.v
puts "netlist and chain trace written to $out"
