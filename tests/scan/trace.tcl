# What a scan net reaches through buffers and inverters: scan data pins and
# scan ports. Each hit is {kind object inverted}.
proc scan_successors {net inverted} {
  set found {}
  set front [list [list $net $inverted]]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend found [list flop $inst $inverted]
        } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|inv|clkinv)} $master]} {
          set flip [string match *inv* $master]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$flip ? !$inverted : $inverted}]]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Walk a chain from scan_in to scan_out. Returns {flops inverted status},
# with status "ok" when the walk ends on the chain's own scan_out.
proc trace_chain {block chain {limit 4000}} {
  set flops {}
  set visited [dict create]
  set inverted 0
  set last "scan_in\[$chain\]"
  set bterm [$block findBTerm $last]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set status "no net on $last"
  while {$net ne "NULL"} {
    if {[llength $flops] > $limit} {
      set status "runs past $limit flops"
      break
    }
    set hits [scan_successors $net $inverted]
    if {[llength $hits] == 0} {
      set status "cut after $last"
      break
    }
    if {[llength $hits] > 1} {
      set status "forks after $last into [llength $hits] branches"
      break
    }
    lassign [lindex $hits 0] kind object inverted
    if {$kind eq "port"} {
      set status [expr {$object eq "scan_out\[$chain\]" ? "ok" : "reaches $object"}]
      break
    }
    set last [$object getName]
    if {[dict exists $visited $last]} {
      set status "reaches $last a second time"
      break
    }
    dict set visited $last 1
    lappend flops $object

    # The stitch takes Q. A flop that drives the chain from Q_N inverts it.
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL" || ![llength [scan_successors $net $inverted]]} {
      set complement [$object findITerm Q_N]
      if {$complement ne "NULL" && [$complement getNet] ne "NULL"} {
        set net [$complement getNet]
        set inverted [expr {!$inverted}]
      }
    }
  }
  return [list $flops $inverted $status]
}
