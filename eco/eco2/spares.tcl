# -----------------------------------------------------------------------------
# spares.tcl : spare groups placed on the grid, inputs tied
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../legalize.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/arrivals.tcl

set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_START)
with_output_to_variable ::sdc_messages {read_sdc $::env(SDC_FUNC)}
source $::platform/setRC.tcl
restore_via_resistance

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set dir   [stage_dir spares]
file mkdir $dir

# Clock arrivals of the start, against which the later steps judge moves
extract_for_timing $dir/start.spef
write_arrivals $dir/start_arrivals.txt

# =============================================================================
# Free area
# =============================================================================

set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Channels between facing macros of one column, merged across the columns
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set gaps [dict create]
foreach lower $macros {
  foreach upper $macros {
    lassign $lower lx0 ly0 lx1 ly1
    lassign $upper ux0 uy0 ux1 uy1
    if {$ux0 >= $lx1 || $ux1 <= $lx0 || $uy0 <= $ly1} continue
    if {($uy0 - $ly1) < $spare_channel_min * $units} continue
    set between 0
    foreach other $macros {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 < $lx1 && $ox1 > $lx0 && $oy0 >= $ly1 && $oy1 <= $uy0} {
        set between 1
      }
    }
    if {$between} continue
    set key "$ly1 $uy0"
    if {[dict exists $gaps $key]} {
      lassign [dict get $gaps $key] x0 x1
      dict set gaps $key [list [expr {min($x0, $lx0, $ux0)}] [expr {max($x1, $lx1, $ux1)}]]
    } else {
      dict set gaps $key [list [expr {min($lx0, $ux0)}] [expr {max($lx1, $ux1)}]]
    }
  }
}
set channels {}
dict for {key span} $gaps {
  lassign $key y0 y1
  lassign $span x0 x1
  lappend channels [list $x0 $y0 $x1 $y1]
}
puts "spares: [llength $channels] channels"

proc free {x y} {
  if {![inside $x $y $::rows] || [inside $x $y $::blocked]} {
    return 0
  }
  return 1
}

# A tile group's point keeps clear of the macro strips, the keep-out and the
# channels, so that its cells do not straddle a channel mouth
set clearance [expr {round($spare_clearance * $units)}]
set kept_clear [lmap box [concat $blocked $channels] {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
}]

proc clear {x y} {
  expr {[free $x $y] && ![inside $x $y $::kept_clear]}
}

# Area of the placed cells by bin of 10 um
set pitch [expr {round($spare_pitch * $units)}]
set bin   [expr {10 * $units}]
set used [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] in $fill_cells} continue
  lassign [$inst getLocation] x y
  dict incr used "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$master getWidth] * [$master getHeight]}]
}

# Free site area in the window around a point, in square micrometres
proc room {x y} {
  set bin $::bin
  set half [expr {$::spare_window / 2}]
  set area 0.0
  for {set bx [expr {($x - $half * $::units) / $bin}]} {$bx < ($x + $half * $::units) / $bin} {incr bx} {
    for {set by [expr {($y - $half * $::units) / $bin}]} {$by < ($y + $half * $::units) / $bin} {incr by} {
      if {![free [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]]} continue
      set area [expr {$area + 100.0}]
      if {[dict exists $::used "$bx $by"]} {
        set area [expr {$area - double([dict get $::used "$bx $by"]) / ($::units * $::units)}]
      }
    }
  }
  return $area
}

# =============================================================================
# Grid
# =============================================================================

# One group at each tile centre. A centre without room for a group (in a
# macro, the keep-out, a channel or among dense logic) moves to the nearest
# point of its tile that has room, or else to its nearest free point, if the
# tile holds standard-cell rows outside the channels.
set groups {}
set step [expr {10 * $units}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set tiers   [expr {int(ceil(double([$core dy]) / $pitch))}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $tiers} {incr j} {
    set x0 [expr {[$core xMin] + $i * $pitch}]
    set y0 [expr {[$core yMin] + $j * $pitch}]
    set cx [expr {$x0 + $pitch / 2}]
    set cy [expr {$y0 + $pitch / 2}]
    if {[clear $cx $cy] && ![inside $cx $cy $channels] && [room $cx $cy] >= $spare_room} {
      lappend groups [list $cx $cy tile]
      continue
    }
    set best ""
    set fallback ""
    for {set x $x0} {$x <= $x0 + $pitch} {incr x $step} {
      for {set y $y0} {$y <= $y0 + $pitch} {incr y $step} {
        if {![free $x $y] || [inside $x $y $channels]} continue
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {![clear $x $y]} continue
        if {$fallback eq "" || $distance < $fallback_distance} {
          set fallback [list $x $y moved]
          set fallback_distance $distance
        }
        if {($best eq "" || $distance < $best_distance) && [room $x $y] >= $spare_room} {
          set best [list $x $y moved]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      lappend groups $best
    } elseif {$fallback ne ""} {
      lappend groups $fallback
    }
  }
}

# A line of groups along each channel's middle row
set row_step [expr {round($row_height * $units)}]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  set middle [expr {[$core yMin] + (($middle - [$core yMin]) / $row_step) * $row_step}]
  set spacing [expr {double($x1 - $x0) / $spare_channel_groups}]
  for {set k 0} {$k < $spare_channel_groups} {incr k} {
    lappend groups [list [expr {round($x0 + ($k + 0.5) * $spacing)}] $middle channel]
  }
}
puts "spares: [llength $groups] groups"

# =============================================================================
# Cells and ties
# =============================================================================

set new_cells {}
set new_nets  {}
set file [open $dir/groups.txt w]
set group 0
set db [ord::get_db]
foreach item $groups {
  lassign $item cx cy kind
  puts $file [format "%d %.3f %.3f %s" $group [expr {double($cx) / $units}] [expr {double($cy) / $units}] $kind]

  # Cells in a compact block around the centre, for the legalizer
  set cells {}
  foreach {name master count} $spare_kinds {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list spare_${group}_${name}_$k $master]
    }
  }
  set inputs {}
  set position 0
  foreach cell $cells {
    lassign $cell name master_name
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set x [expr {$cx + (($position % 8) - 4) * 8 * $units}]
    set y [expr {$cy + (($position / 8) - 3) * $row_step}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $name
    incr position
    if {[string match "*_diode_*" $name]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[string match "*_flop_*" $name] && [$mterm getName] ne "D"} continue
      lappend inputs $iterm
    }
  }

  # Inputs tied low, a tie for each set of loads
  set tie_master [$db findMaster $spare_tie]
  set count [expr {([llength $inputs] + $spare_tie_loads - 1) / $spare_tie_loads}]
  for {set k 0} {$k < $count} {incr k} {
    set name spare_${group}_tie_$k
    set tie [odb::dbInst_create $block $tie_master $name]
    set x [expr {$cx + (($position % 8) - 4) * 8 * $units}]
    set y [expr {$cy + (($position / 8) - 3) * $row_step}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr position
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$k * $spare_tie_loads}] [expr {($k + 1) * $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend new_cells $name
    lappend new_nets [$net getName]
  }
  incr group
}
close $file
foreach name $new_cells {
  [$block findInst $name] setDoNotTouch 1
}
puts "spares: [llength $new_cells] cells, [llength $new_nets] tie nets"

set file [open $dir/new_cells.txt w]
puts $file [join $new_cells "\n"]
close $file
set file [open $dir/touched_nets.txt w]
puts $file [join $new_nets "\n"]
close $file

legalize_new $new_cells

save_stage spares
