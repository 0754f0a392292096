# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to
# through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A A_N} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc clock_pin {inst} {
  set pin [$inst findITerm CLK]
  return [expr {$pin eq "NULL" ? [$inst findITerm CLK_N] : $pin}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Remove a tie cell, or a buffer and the tie behind it, once nothing reads it.
proc remove_constant_driver {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *conb* $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        return
      }
    }
    odb::dbInst_destroy $inst
  } elseif {[string match *buf* $master]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
      set tie [[lindex [$input getITerms] 0] getInst]
      if {[string match *conb* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input
      }
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order through a set of flops, north along the west half of
# their span and back south along the east half, in bands of band_height.
proc serpentine {flops band_height} {
  set xs [lmap flop $flops {lindex [center $flop] 0}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set band [expr {$y / $band_height}]
    if {$x <= $middle} {
      set key [list 0 $band [expr {$band % 2 ? -$x : $x}]]
    } else {
      set key [list 1 [expr {-$band}] [expr {$band % 2 ? $x : -$x}]]
    }
    lappend keyed [list $key $flop]
  }
  set ordered {}
  foreach item [lsort -command compare_keys $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc compare_keys {a b} {
  foreach left [lindex $a 0] right [lindex $b 0] {
    if {$left < $right} {return -1}
    if {$left > $right} {return 1}
  }
  return 0
}

# A synchronizer's first stage takes a flop of the other clock or a constant
# (a reset synchronizer), and must not end a chain. Timing-driven global
# placement leaves buffers in its nets (place11373 between u_regs.ack_core
# and u_regs.u_ack_sync.stage1_q on layout C), so the driver is traced
# through them.
proc synchronizer_first_stages {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm D] eq "NULL"} continue
    set clock [clock_pin $inst]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set root [clock_root [$clock getNet]]
    set data [[$inst findITerm D] getNet]
    set driver [expr {$data eq "NULL" ? "" : [net_driver $data]}]
    while {$driver ne "" && [regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} {
      set input [[[$driver getInst] findITerm A] getNet]
      set driver [expr {$input eq "NULL" ? "" : [net_driver $input]}]
    }
    if {$driver eq ""} continue
    set source [$driver getInst]
    set source_master [$source getMaster]
    if {[string match *conb* [$source_master getName]]} {
      lappend found $inst
    } elseif {[$source_master isSequential] && [clock_pin $source] ne "NULL" && [[clock_pin $source] getNet] ne "NULL"} {
      if {[clock_root [[clock_pin $source] getNet]] ne $root} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc stitch_scan_chains {chain_count max_length} {
  global port_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # SCAN FLOPS AND DOMAINS
  set domains [dict create clk_reg {} clk_core {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || ![$master isSequential]} continue
    set root [clock_root [[clock_pin $inst] getNet]]
    if {![dict exists $domains $root]} {
      error "scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
  }
  set first_stages [synchronizer_first_stages $block]

  # PARTITION
  # Chain 0 takes the clk_reg flops and chains 1 to 7 the clk_core flops,
  # one slice of the core each from west to east.
  set chains [list [dict get $domains clk_reg]]
  set core_flops [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} [dict get $domains clk_core]]
  set core_chains [expr {$chain_count - 1}]
  set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }

  # STITCH
  set scan_enable [[$block findBTerm scan_en] getNet]
  set report {}
  set index 0
  foreach flops $chains {
    set flops [serpentine $flops [expr {50 * $dbu}]]
    # Move a synchronizer first stage off the chain's end.
    while {[llength $flops] > 1 && [lindex $flops end] in $first_stages} {
      set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set scan_select [$flop findITerm SCE]
      $scan_select disconnect
      $scan_select connect $scan_enable
      set output [$flop findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
      }
      set previous [$output getNet]
    }

    # The scan output leaves through a buffer of its own, which replaces the
    # RTL's constant driver.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [net_driver $out_net]
    if {$driver ne ""} {
      set old [$driver getInst]
      $driver disconnect
      remove_constant_driver $old
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [center [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend report [list $index [llength $flops] [expr {$index == 0 ? "clk_reg" : "clk_core"}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    if {[llength $flops] > $max_length} {
      puts "chain $index holds [llength $flops] flops, over $max_length"
    }
    incr index
  }
  return $report
}
