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
  # Liberty without the 0.04 ns slew limit on address and mask pins, which no
  # standard cell meets; the SDC limit holds those pins instead.
  set lib [slurp $kit/lib/${master}_TT_1p8V_25C.lib]
  regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $lib {} lib
  spill $out_dir/${master}_TT_1p8V_25C.lib $lib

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
