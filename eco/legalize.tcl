# -----------------------------------------------------------------------------
# legalize.tcl : legal sites for new cells, kept cells locked
# -----------------------------------------------------------------------------

# Every kept cell is locked while the new ones are legalized, so that only
# the new cells take sites. Fill gives way and is placed again afterwards.
proc legalize_new {names} {
  set block [ord::get_db_block]
  set names [lmap name $names {
    if {[$block findInst $name] eq "NULL"} continue
    set name
  }]
  remove_fillers
  foreach name $names {
    set is_new($name) 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists is_new([$inst getName])] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set starts {}
  foreach name $names {
    dict set starts $name [[$block findInst $name] getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moves {}
  foreach name $names {
    lassign [dict get $starts $name] x0 y0
    lassign [[$block findInst $name] getLocation] x y
    lappend moves [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]
  }
  puts [format "legalize: %d new cells, mean move %.1f um, largest %.1f um" [llength $names] \
    [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]

  filler_placement $::fill_cells
  global_connect
}
