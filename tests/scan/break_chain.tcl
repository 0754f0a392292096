source tests/scan/trace.tcl

# SCAN_EDIT is "swap CHAIN FIRST SECOND", "cut CHAIN POSITION" or
# "unselect CHAIN POSITION", with positions counted from 0 at scan_in.
set edit $::env(SCAN_EDIT)
set target $::env(SCAN_BAD)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

lassign $edit action chain first second
lassign [trace_chain $block $chain] flops inverted status
if {$status ne "ok"} {
  error "chain $chain of the input is already broken: $status"
}
set flop [lindex $flops $first]
if {$flop eq ""} {
  error "chain $chain has no flop at position $first"
}

switch $action {
  swap {
    # Exchange the scan data nets of two flops. The flops between them then
    # form a closed loop, and the chain is shorter by second - first.
    set other [lindex $flops $second]
    if {$other eq "" || $second <= $first} {
      error "chain $chain has no flop at position $second after $first"
    }
    set pin [$flop findITerm SCD]
    set other_pin [$other findITerm SCD]
    set net [$pin getNet]
    set other_net [$other_pin getNet]
    $pin disconnect
    $other_pin disconnect
    $pin connect $other_net
    $other_pin connect $net
    puts "chain $chain: swapped scan data of [$flop getName] and [$other getName]"
  }
  cut {
    [$flop findITerm SCD] disconnect
    puts "chain $chain: cut scan data of [$flop getName]"
  }
  unselect {
    # The chain still traces, but the flop no longer takes its scan input.
    [$flop findITerm SCE] disconnect
    puts "chain $chain: cut scan enable of [$flop getName]"
  }
  default {
    error "unknown edit $action"
  }
}

file mkdir [file dirname $target]
write_db $target
