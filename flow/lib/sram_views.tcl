lassign $argv out_dir
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

foreach master [lrange $argv 1 end] {
  # LEF with a gate area on every input pin, so that antenna repair sees the
  # nets into the macro.
  set lef [slurp $kit/lef/$master.lef]
  regsub -all -line {^(\s*)DIRECTION INPUT ;} $lef "&\n\\1ANTENNAGATEAREA 0.06 ;" lef
  spill $out_dir/$master.lef $lef

  # Model header alone (ports and parameters), read as a black box in synthesis.
  set header {}
  foreach line [split [slurp $kit/verilog/$master.v] \n] {
    if {[regexp {^\s*reg\s} $line]} break
    append header $line \n
  }
  spill $out_dir/$master.v "${header}endmodule\n"
}
