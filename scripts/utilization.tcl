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

# VERDICT
# With UTILIZATION_DB set, the script judges that final layout against the
# flow's utilization target, or UTILIZATION_TARGET where it is given, within
# UTILIZATION_TOLERANCE points either side (1.0 unless tightened).
if {[info exists ::env(UTILIZATION_DB)]} {
  proc utilization_fail {reason} {
    puts $reason
    puts "UTILIZATION FAIL"
    exit 1
  }

  if {[catch {source flow/fde/setup.tcl} message]} {
    utilization_fail "could not read the flow settings: $message"
  }
  set database $::env(UTILIZATION_DB)
  set target $utilization_target
  if {[info exists ::env(UTILIZATION_TARGET)]} {
    set target $::env(UTILIZATION_TARGET)
  }
  set tolerance 1.0
  if {[info exists ::env(UTILIZATION_TOLERANCE)]} {
    set tolerance $::env(UTILIZATION_TOLERANCE)
  }
  foreach {name value} [list target $target tolerance $tolerance] {
    if {![string is double -strict $value] || $value <= 0} {
      utilization_fail "$name '$value' is not a positive number"
    }
  }
  if {$tolerance > 1.0} {
    utilization_fail "a tolerance of $tolerance points is looser than 1.0"
  }
  set minimum [expr {$target - $tolerance}]
  set maximum [expr {$target + $tolerance}]

  if {![file isfile $database] || ![file readable $database]} {
    utilization_fail "no readable database at $database"
  }
  if {[catch {read_db $database} message]} {
    utilization_fail "could not read $database: $message"
  }
  if {[catch {utilization [ord::get_db_block]} measure]} {
    utilization_fail "could not measure $database: $measure"
  }

  dict for {key value} $measure {
    puts [format "%-16s %.2f" $key $value]
  }
  set measured [dict get $measure utilization_pct]
  set window [format "%.2f%% to %.2f%% (target %.2f%%, tolerance %.2f points)" $minimum $maximum $target $tolerance]
  if {$measured < $minimum || $measured > $maximum} {
    utilization_fail [format "utilization %.2f%% of %s is outside %s" $measured $database $window]
  }
  puts [format "utilization %.2f%% of %s is within %s" $measured $database $window]
  puts "UTILIZATION PASS"
}
