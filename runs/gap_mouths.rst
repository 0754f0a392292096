Layout D6: the band in front of each macro gap capped during placement
======================================================================

Every detailed route of layout D4 and every one of its ECO rounds spent
most of its iterations at the mouth of the north gap between ``u_bank2``
and ``u_bank3`` (run record ``layout_d4``). The script ``gap_mouths.tcl``
beside this record (``WIDEN=46 DEPTH=46``) sums the standard-cell area in
the band in front of each gap between neighbouring macros, from 46 um west
of the gap to 46 um east of it and 46 um deep from the macro face nearer
the band:

========================================  =============  ============
gap                                       D4, placed     D4, clock
                                                         tree
========================================  =============  ============
north, ``u_ibuf1`` and ``u_bank2``        0.60           0.65
north, ``u_bank2`` and ``u_bank3``        0.74           0.77
north, ``u_bank3`` and ``u_wgt1``         0.58           0.61
south, ``u_ibuf0`` and ``u_bank0``        0.17           0.18
south, ``u_bank0`` and ``u_bank1``        0.49           0.49
south, ``u_bank1`` and ``u_wgt0``         0.51           0.52
========================================  =============  ============

The north gap between ``u_bank2`` and ``u_bank3``, under the register
port's pins, is the densest, well over the placement's target of 0.55.

The run
-------

Layout D6 is D4 with a partial blockage over each of those six boxes,
capped at 0.5 of the free area during global placement and removed after
it, as the final's face strips are. The patch below was applied to a
clean clone of commit bf68469 and was not committed, since any change to
the place stage's inputs would make make place, clock and route the base
again in the project's build folder, where D4's rebuild was routing. The
clone took the synthesis, floorplan and power grid of that build and ran
``make route`` at eight threads with ``PLACE_MOUTH_DENSITY=0.5
PLACE_MOUTH_WIDEN=46 PLACE_MOUTH_DEPTH=46`` and the route judgement off.

========================================  =============  ============
gap                                       D6, placed     D6, clock
                                                         tree
========================================  =============  ============
north, ``u_ibuf1`` and ``u_bank2``        0.22           0.25
north, ``u_bank2`` and ``u_bank3``        0.54           0.58
north, ``u_bank3`` and ``u_wgt1``         0.35           0.38
south, ``u_ibuf0`` and ``u_bank0``        0.08           0.08
south, ``u_bank0`` and ``u_bank1``        0.27           0.30
south, ``u_bank1`` and ``u_wgt0``         0.27           0.31
========================================  =============  ============

=====================  ===========  ===========  ===========  =============
stage                  D4 WNS (ns)  D6 WNS (ns)  D6 TNS (ns)  D6 util.
=====================  ===========  ===========  ===========  =============
placement              -0.88        -1.37        -52.3        --
clock tree, repaired   -0.10        -0.40        -1.78        43.96%
global route           -1.361       -1.500       -453.2       --
=====================  ===========  ===========  ===========  =============

D6's first global route overflowed by 92 tracks, where D4's had none.
Its congestion report puts 71 of its 74 entries in the north gap between
``u_bank2`` and ``u_bank3`` and in front of it (x 1,100 to 1,400 um, y
900 to 1,400 um): 32 at the gap's mouth, 30 at its top under the
register port's pins and 9 inside it.

At the clock tree D6 missed on seven endpoints in the placement
estimate: three in the complex multipliers, three in ``u_regs`` and one
in ``u_phase``. The register file, moved out of the mouth, now has
failing paths of its own. The global route's repair had run for over an
hour on one to two threads, against 27 minutes for the whole route stage
of D4 up to its repaired global route, and had not ended when this record
was written; its figure is not here.

Reading
-------

The cap empties the mouth (0.77 to 0.58 after the clock tree) but moves
the knot rather than clearing it: the register file, pushed south of the
mouth, reaches its port's pins through the gap over longer wires, the
first global route overflows in and in front of the gap where D4's did
not, and setup reads 0.30 ns worse after the clock tree and 0.14 ns worse
at the first global route, with the register file's paths among the
misses. Whether the repair wins the timing back and whether the detailed
route is shorter is not known from this run. The demand comes from the
register port's nets, so room at the mouth alone does not serve; pins
spread along the north edge, or the register file kept under its pins
with the gap's own tracks left to it, are the options that remain, and
neither was tried. The pins are frozen for both revisions.

The patch
---------

::

  diff --git a/flow/fde/place.tcl b/flow/fde/place.tcl
  index 40056fe..a7abbb8 100644
  --- a/flow/fde/place.tcl
  +++ b/flow/fde/place.tcl
  @@ -59,6 +59,48 @@ if {$place_face_density ne ""} {
     }
   }
   
  +# GAP MOUTHS
  +# Partial blockages on the band in front of each gap between neighbouring
  +# macros of a row, PLACE_MOUTH_WIDEN past each macro's corner and
  +# PLACE_MOUTH_DEPTH deep, capped at PLACE_MOUTH_DENSITY during global
  +# placement only.
  +set place_mouth_density [expr {[info exists ::env(PLACE_MOUTH_DENSITY)] ? $::env(PLACE_MOUTH_DENSITY) : ""}]
  +if {$place_mouth_density ne ""} {
  +  set widen [expr {round($::env(PLACE_MOUTH_WIDEN) * $dbu)}]
  +  set mouth_depth [expr {round($::env(PLACE_MOUTH_DEPTH) * $dbu)}]
  +  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  +  set rows {north {} south {}}
  +  foreach inst [$block getInsts] {
  +    if {![[$inst getMaster] isBlock]} continue
  +    set box [$inst getBBox]
  +    if {[$box yMin] > $middle} {
  +      dict lappend rows north [list [$box xMin] [$box xMax] [$box yMin]]
  +    } else {
  +      dict lappend rows south [list [$box xMin] [$box xMax] [$box yMax]]
  +    }
  +  }
  +  dict for {row macros} $rows {
  +    set macros [lsort -integer -index 0 $macros]
  +    for {set i 0} {$i < [llength $macros] - 1} {incr i} {
  +      lassign [lindex $macros $i] - left_x1 left_face
  +      lassign [lindex $macros [expr {$i + 1}]] right_x0 - right_face
  +      set x0 [expr {$left_x1 - $widen}]
  +      set x1 [expr {$right_x0 + $widen}]
  +      if {$row eq "north"} {
  +        set y1 [expr {min($left_face, $right_face)}]
  +        set y0 [expr {$y1 - $mouth_depth}]
  +      } else {
  +        set y0 [expr {max($left_face, $right_face)}]
  +        set y1 [expr {$y0 + $mouth_depth}]
  +      }
  +      set mouth [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  +      $mouth setMaxDensity [expr {100.0 * $place_mouth_density}]
  +      lappend strips $mouth
  +      puts [format "gap mouth %.1f-%.1f x %.1f-%.1f um at %.2f" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $place_mouth_density]
  +    }
  +  }
  +}
  +
   # GLOBAL PLACEMENT
   set_placement_padding -masters $tie_cell -left 1 -right 1
   global_placement -timing_driven -density $place_density
