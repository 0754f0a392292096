proc density_fail {reason} {
  puts $reason
  puts "DENSITY FAIL"
  exit 1
}

proc setting {name default} {
  set value [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![string is double -strict $value] || $value <= 0} {
    density_fail "$name '$value' is not a positive number"
  }
  return $value
}

# SETTINGS
if {[catch {source flow/fde/setup.tcl} message]} {
  density_fail "could not read the flow settings: $message"
}
set database [expr {[info exists ::env(DENSITY_DB)] ? $::env(DENSITY_DB) : "$build/place.odb"}]
set bin_size [setting DENSITY_BIN 50.0]

# Global placement stops at an overflow of 0.1, so a bin can hold a tenth
# over place_density (0.055). Its timing-driven repair adds about 4% of cell
# area, and the placer raises its own target by as much (0.02). Taps, which
# it leaves out of its target, and the buffers that repair adds after it
# bring about 0.02 more.
set tolerance [setting DENSITY_TOLERANCE 0.09]
set limit [setting DENSITY_MAX [expr {$place_density + $tolerance}]]

# DATABASE
if {![file isfile $database] || ![file readable $database]} {
  density_fail "no readable database at $database"
}
if {[catch {read_db $database} message]} {
  density_fail "could not read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  density_fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# MACRO ROWS
set rows {south {} north {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![string match {u_ibuf*.u_macro} $name] && ![string match {u_bank*.u_macro} $name] && ![string match {u_wgt*.u_macro} $name]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    density_fail "$name is not placed"
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 < $middle_y ? "south" : "north"}]
  dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
}
foreach row {south north} {
  if {![llength [dict get $rows $row]]} {
    density_fail "no macro in the $row row"
  }
  dict set rows $row [lsort -integer -index 0 [dict get $rows $row]]
}
set band_y0 [tcl::mathfunc::max {*}[lmap box [dict get $rows south] {lindex $box 3}]]
set band_y1 [tcl::mathfunc::min {*}[lmap box [dict get $rows north] {lindex $box 1}]]
if {$band_y1 <= $band_y0} {
  density_fail "the macro rows leave no band between them"
}

# REGIONS
# Each row is cut into columns: the two row ends, the macros and the gaps.
# Beside a macro or a gap, the part towards the core edge is the outer
# channel, and the part towards the band that the row leaves free joins the
# band. Each region is a list of rectangles in database units.
set regions [dict create band [list [list $core_x0 $band_y0 $core_x1 $band_y1]]]
foreach row {south north} {
  set boxes [dict get $rows $row]
  set south [expr {$row eq "south"}]
  set zone_y0 [expr {$south ? $core_y0 : $band_y1}]
  set zone_y1 [expr {$south ? $band_y0 : $core_y1}]
  set row_x0 [lindex $boxes 0 0]
  set row_x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  dict lappend regions "$row west end" [list $core_x0 $zone_y0 $row_x0 $zone_y1]
  dict lappend regions "$row east end" [list $row_x1 $zone_y0 $core_x1 $zone_y1]

  set previous {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 name
    set columns [list [list $x0 $x1 $y0 $y1 ""]]
    if {[llength $previous]} {
      lassign $previous - py0 px1 py1 pname
      if {$x0 < $px1} {
        density_fail "$name overlaps [lindex $previous 4] along the $row row"
      }
      set gap "$row gap [lindex [split $pname .] 0] to [lindex [split $name .] 0]"
      lappend columns [list $px1 $x0 [expr {min($py0, $y0)}] [expr {max($py1, $y1)}] $gap]
    }
    foreach column $columns {
      lassign $column cx0 cx1 cy0 cy1 gap
      if {$south} {
        set outer [list $cx0 $zone_y0 $cx1 $cy0]
        set inner [list $cx0 $cy1 $cx1 $zone_y1]
      } else {
        set outer [list $cx0 $cy1 $cx1 $zone_y1]
        set inner [list $cx0 $zone_y0 $cx1 $cy0]
      }
      dict lappend regions "$row channel" $outer
      dict lappend regions band $inner
      if {$gap ne ""} {
        dict lappend regions $gap [list $cx0 $cy0 $cx1 $cy1]
      }
    }
    set previous $box
  }
}

# ROW AREA
proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

set row_boxes {}
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $row_boxes]} {
  density_fail "$database has no placement rows"
}
set row_area {}
dict for {region rectangles} $regions {
  set area 0.0
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    foreach row_box $row_boxes {
      lassign $row_box rx0 ry0 rx1 ry1
      set area [expr {$area + double([overlap $x0 $x1 $rx0 $rx1]) * [overlap $y0 $y1 $ry0 $ry1]}]
    }
  }
  dict set row_area $region $area
}

# BAND BINS
# The bins split the band between the rows evenly, about bin_size on a side.
set band_width [expr {$core_x1 - $core_x0}]
set band_height [expr {$band_y1 - $band_y0}]
set columns [expr {max(1, round($band_width / ($bin_size * $dbu)))}]
set levels [expr {max(1, round($band_height / ($bin_size * $dbu)))}]
set bin_dx [expr {double($band_width) / $columns}]
set bin_dy [expr {double($band_height) / $levels}]
set bin_cells [lrepeat [expr {$columns * $levels}] 0.0]
set bin_rows [lrepeat [expr {$columns * $levels}] 0.0]
foreach row_box $row_boxes {
  lassign $row_box rx0 ry0 rx1 ry1
  if {$ry1 <= $band_y0 || $ry0 >= $band_y1} continue
  for {set level 0} {$level < $levels} {incr level} {
    set height [overlap [expr {$band_y0 + $level * $bin_dy}] [expr {$band_y0 + ($level + 1) * $bin_dy}] $ry0 $ry1]
    if {$height <= 0} continue
    for {set column 0} {$column < $columns} {incr column} {
      set width [overlap [expr {$core_x0 + $column * $bin_dx}] [expr {$core_x0 + ($column + 1) * $bin_dx}] $rx0 $rx1]
      set index [expr {$level * $columns + $column}]
      lset bin_rows $index [expr {[lindex $bin_rows $index] + $width * $height}]
    }
  }
}

# CELL AREA
# Cells count where their centre lies. Taps count, and fill does not.
set cell_area [dict map {region rectangles} $regions {expr {0.0}}]
set outside 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {$y >= $band_y0 && $y < $band_y1} {
    dict set cell_area band [expr {[dict get $cell_area band] + $area}]
    set column [expr {min($columns - 1, int(($x - $core_x0) / $bin_dx))}]
    set level [expr {min($levels - 1, int(($y - $band_y0) / $bin_dy))}]
    set index [expr {$level * $columns + $column}]
    lset bin_cells $index [expr {[lindex $bin_cells $index] + $area}]
    continue
  }
  set found 0
  dict for {region rectangles} $regions {
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set cell_area $region [expr {[dict get $cell_area $region] + $area}]
        set found 1
        break
      }
    }
    if {$found} break
  }
  if {!$found} {
    set outside [expr {$outside + $area}]
  }
}
if {$unplaced} {
  density_fail "$unplaced standard cells of $database are not placed"
}

# REPORT
set square [expr {double($dbu) * $dbu}]
puts [format "%-34s %12s %12s %8s" region cells_um2 rows_um2 density]
dict for {region area} $cell_area {
  set rows_um2 [expr {[dict get $row_area $region] / $square}]
  set density [expr {$rows_um2 > 0 ? $area / $square / $rows_um2 : 0.0}]
  dict set densities $region $density
  puts [format "%-34s %12.0f %12.0f %8.3f" $region [expr {$area / $square}] $rows_um2 $density]
}
if {$outside > 0} {
  puts [format "%-34s %12.0f" "outside every region" [expr {$outside / $square}]]
}

set bins {}
set peak_index 0
for {set index 0} {$index < $columns * $levels} {incr index} {
  set rows_in_bin [lindex $bin_rows $index]
  if {$rows_in_bin <= 0} continue
  set density [expr {[lindex $bin_cells $index] / $rows_in_bin}]
  if {![llength $bins] || $density > $peak} {
    set peak $density
    set peak_index $index
  }
  lappend bins $density
}
if {![llength $bins]} {
  density_fail "the band holds no placement rows"
}
set sorted [lsort -real $bins]
set mean [expr {[tcl::mathop::+ {*}$bins] / [llength $bins]}]
set p90 [lindex $sorted [expr {int(ceil(0.9 * [llength $sorted])) - 1}]]
set peak_x [expr {($core_x0 + ($peak_index % $columns + 0.5) * $bin_dx) / $dbu}]
set peak_y [expr {($band_y0 + ($peak_index / $columns + 0.5) * $bin_dy) / $dbu}]
puts [format "band bins: %d of %.1f x %.1f um, mean %.3f, 90th percentile %.3f, maximum %.3f at (%.0f, %.0f) um" \
  [llength $bins] [expr {$bin_dx / $dbu}] [expr {$bin_dy / $dbu}] $mean $p90 $peak $peak_x $peak_y]

# VERDICT
if {[info exists ::env(DENSITY_MAX)]} {
  puts [format "limit %.3f (DENSITY_MAX)" $limit]
} else {
  puts [format "limit %.3f (place_density %.3f plus tolerance %.3f)" $limit $place_density $tolerance]
}
set faults {}
set band_density [dict get $densities band]
if {$band_density > $limit} {
  lappend faults [format "band density %.3f is over the limit" $band_density]
}
if {$p90 > $limit} {
  lappend faults [format "90th percentile band bin %.3f is over the limit" $p90]
}
if {[llength $faults]} {
  density_fail [join $faults "\n"]
}
puts [format "band density %.3f and 90th percentile bin %.3f are within %.3f" $band_density $p90 $limit]
puts "DENSITY PASS"
