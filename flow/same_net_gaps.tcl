# -----------------------------------------------------------------------------
# same_net_gaps.tcl : bridges across same-net gaps under the spacing
# -----------------------------------------------------------------------------

# The router closes a gap under the spacing between two shapes of one net
# with a via pad or a small patch, and judges the merged metal. The sign-off
# checker takes the shapes in pairs and marks such a gap as a spacing fault
# unless one shape spans it. Each gap therefore gets one rectangle across both
# shapes along their common run, which lies inside metal that is already there.

# Shapes of a net's wire by routing layer, via pads included
proc wire_rects {net} {
  set rects {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict lappend rects [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        dict lappend rects $layer [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  return $rects
}

proc spanned {gap rects} {
  lassign $gap x0 y0 x1 y1
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    if {$rx0 <= $x0 && $ry0 <= $y0 && $rx1 >= $x1 && $ry1 >= $y1} {
      return 1
    }
  }
  return 0
}

# Bridges for the pairs of shapes on one layer that run side by side closer
# than the spacing, where no single shape spans the gap between them. A
# bridge along a common run narrower than the minimum width is a strip of
# that width, which the sign-off checker can take as too narrow, so the
# bridges of wide runs are placed first and a narrow one only where they
# leave its gap open.
proc gap_bridges {rects spacing width} {
  set wide   {}
  set narrow {}
  set count [llength $rects]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $rects $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $rects $j] bx0 by0 bx1 by1
      set run_x0 [expr {max($ax0, $bx0)}]
      set run_x1 [expr {min($ax1, $bx1)}]
      set run_y0 [expr {max($ay0, $by0)}]
      set run_y1 [expr {min($ay1, $by1)}]
      if {$run_x1 > $run_x0 && $run_y0 > $run_y1 && $run_y0 - $run_y1 < $spacing} {
        set gap    [list $run_x0 $run_y1 $run_x1 $run_y0]
        set bridge [list $run_x0 [expr {min($ay0, $by0)}] $run_x1 [expr {max($ay1, $by1)}]]
        set across [expr {$run_x1 - $run_x0}]
      } elseif {$run_y1 > $run_y0 && $run_x0 > $run_x1 && $run_x0 - $run_x1 < $spacing} {
        set gap    [list $run_x1 $run_y0 $run_x0 $run_y1]
        set bridge [list [expr {min($ax0, $bx0)}] $run_y0 [expr {max($ax1, $bx1)}] $run_y1]
        set across [expr {$run_y1 - $run_y0}]
      } else {
        continue
      }
      if {$across < $width} {
        lappend narrow [list $gap $bridge]
      } else {
        lappend wide [list $gap $bridge]
      }
    }
  }

  set bridges {}
  foreach candidate [concat $wide $narrow] {
    lassign $candidate gap bridge
    if {![spanned $gap [concat $rects $bridges]]} {
      lappend bridges $bridge
    }
  }
  return $bridges
}

# One pass over the signal nets, with each bridge added to its wire as a
# patch, or only counted
proc bridge_gaps {block {edit 1}} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set encoder ""
    dict for {layer rects} [wire_rects $net] {
      foreach bridge [gap_bridges $rects [$layer getSpacing] [$layer getWidth]] {
        incr count
        if {!$edit} continue
        if {$encoder eq ""} {
          set encoder [odb::dbWireEncoder]
          $encoder append [$net getWire]
        }
        lassign $bridge x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
      }
    }
    if {$encoder ne ""} {
      $encoder end
    }
  }
  return $count
}
