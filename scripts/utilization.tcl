# Standard-cell area without fill, decap and tap cells, over the core area
# less the macro footprints.
proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set free_area [expr {$core_area - $macro_area}]
  return [dict create cell_area_um2 $cell_area core_area_um2 $core_area macro_area_um2 $macro_area \
    free_area_um2 $free_area utilization_pct [expr {100.0 * $cell_area / $free_area}]]
}

if {[info exists ::env(UTILIZATION_DB)]} {
  source flow/fde/setup.tcl
  source flow/lib/flow.tcl
  read_libraries
  read_db $::env(UTILIZATION_DB)
  dict for {key value} [utilization [ord::get_db_block]] {
    puts [format "%-16s %.2f" $key $value]
  }
}
