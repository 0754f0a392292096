# Measurement script of run record gap_mouths: the standard-cell density of
# the band in front of each gap between neighbouring macros of a row.
# DB=<odb> WIDEN=46 DEPTH=46 openroad -no_init -exit runs/gap_mouths.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set W [expr {round($::env(WIDEN) * 1000)}]
set D [expr {round($::env(DEPTH) * 1000)}]
set core [$block getCoreArea]
set mid [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}; set south {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  if {[$b yMin] > $mid} { lappend north [list [$b xMin] [$b xMax] [$b yMin] [$inst getName]] } else { lappend south [list [$b xMin] [$b xMax] [$b yMax] [$inst getName]] }
}
proc area_in {block x0 y0 x1 y1} {
  set a 0.0
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock]} continue
    set b [$inst getBBox]
    set ox [expr {min($x1, [$b xMax]) - max($x0, [$b xMin])}]
    set oy [expr {min($y1, [$b yMax]) - max($y0, [$b yMin])}]
    if {$ox > 0 && $oy > 0} { set a [expr {$a + double($ox) * $oy}] }
  }
  return [expr {$a / (double($x1-$x0)*($y1-$y0))}]
}
foreach {row list} [list north $north south $south] {
  set list [lsort -integer -index 0 $list]
  for {set i 0} {$i < [llength $list] - 1} {incr i} {
    lassign [lindex $list $i] ax0 ax1 ay an
    lassign [lindex $list [expr {$i+1}]] bx0 bx1 by bn
    set x0 [expr {$ax1 - $W}]; set x1 [expr {$bx0 + $W}]
    if {$row eq "north"} { set face [expr {min($ay,$by)}]; set y0 [expr {$face - $D}]; set y1 $face } else { set face [expr {max($ay,$by)}]; set y0 $face; set y1 [expr {$face + $D}] }
    puts [format "%s %s|%s mouth x %.0f-%.0f y %.0f-%.0f density %.2f ; gap x %.0f-%.0f" $row $an $bn [expr {$x0/1000.}] [expr {$x1/1000.}] [expr {$y0/1000.}] [expr {$y1/1000.}] [area_in $block $x0 $y0 $x1 $y1] [expr {$ax1/1000.}] [expr {$bx0/1000.}]]
  }
}
