source flow/fde/setup.tcl
source flow/lib/flow.tcl
read_libraries
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $build/$::env(STAGE).boxes w]

proc emit {kind box {value 0}} {
  global channel dbu
  puts $channel [format "%s %.2f %.2f %.2f %.2f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] $value]
}

emit die [$block getDieArea]
emit core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  emit blockage [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    emit pin [$pin getBBox]
  }
}

# CELL DENSITY
# Standard-cell area per 20 um bin, taps left out.
set bin [expr {round(20 * $dbu)}]
set core [$block getCoreArea]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    emit macro [$inst getBBox]
    continue
  }
  if {[string match *tapvpwrvgnd* [$master getName]]} continue
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] - [$core xMin]) / $bin}] [expr {([$box yMin] - [$core yMin]) / $bin}]]
  dict incr area $key [expr {[$box getDX] * [$box getDY]}]
}
dict for {key value} $area {
  lassign $key i j
  set x0 [expr {([$core xMin] + $i * $bin) / $dbu}]
  set y0 [expr {([$core yMin] + $j * $bin) / $dbu}]
  puts $channel [format "bin %.2f %.2f %.2f %.2f %.3f" $x0 $y0 [expr {$x0 + 20}] [expr {$y0 + 20}] [expr {$value / double($bin) / $bin}]]
}
close $channel
