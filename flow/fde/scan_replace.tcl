source flow/fde/setup.tcl
source flow/lib/flow.tcl

read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints

# SCAN FLOPS
# Every flop becomes its scan twin here, so the outline is sized from the
# scan area. The chains are stitched by placement later.
set_dft_config -clock_mixing no_mix
scan_replace

set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match *lclkp* [$master getName]]} continue
  incr flops
  if {[$master findMTerm SCE] ne "NULL"} {
    incr scan_flops
  }
}
set channel [open $build/reports/synth_scan.rpt w]
puts $channel "flops $flops"
puts $channel "scan flops $scan_flops"
puts $channel [capture {report_design_area}]
close $channel
if {$flops != $scan_flops} {
  error "[expr {$flops - $scan_flops}] flops have no scan twin"
}
write_stage synth
