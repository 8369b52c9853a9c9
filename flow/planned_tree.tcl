# -----------------------------------------------------------------------------
# planned_tree.tcl : buffer trees of equal depth, planned by location
# -----------------------------------------------------------------------------

# Recursive bisection along the longer side into groups of at most the
# limit, every group but one full
proc split_by_location {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first  [expr {($groups / 2) * $limit}]
  return [concat [split_by_location [lrange $sorted 0 $first-1] $limit] \
                 [split_by_location [lrange $sorted $first end] $limit]]
}

# Tree on the loads of one net: at each level the items are split by
# location into groups of at most the fanout limit, and a buffer at the
# middle of each group drives it. The root buffer joins the net's driver.
# Returns the tree's nets and cells.
proc build_planned_tree {net prefix leaf_buffer branch_buffer root_buffer} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
    $iterm disconnect
  }
  set nets  {}
  set cells {}
  set level 0
  set items $loads
  while {[llength $items] > 1} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_buffer : $branch_buffer}]]
    set next {}
    set position 0
    foreach group [split_by_location $items $::max_fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set name   ${prefix}_${level}_$position
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $output
      foreach item $group {
        [lindex $item 2] connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend nets  $output
      lappend cells $buffer
      lappend next [list $x $y [$buffer findITerm A]]
      incr position
    }
    set items $next
    incr level
  }
  [lindex $items 0 2] connect $net
  [[lindex $items 0 2] getInst] swapMaster [[ord::get_db] findMaster $root_buffer]
  puts [format "planned_tree: %s drives %d pins through %d levels" [$net getName] [llength $loads] $level]
  return [list $nets $cells]
}

# Repair would rebuild a planned tree for slack and size its cells for
# area, so the tree is fixed as planned. It may still buffer the wire from
# the source to the root.
proc fix_planned_tree {nets cells} {
  foreach net $nets {
    set_dont_touch [get_nets [$net getName]]
  }
  foreach cell $cells {
    set_dont_touch [get_cells [$cell getName]]
  }
}
