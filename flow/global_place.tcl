# -----------------------------------------------------------------------------
# global_place.tcl : global placement and scan stitching
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage grid

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# =============================================================================
# Channel mouths
# =============================================================================

# The west mouth of each channel carries the bank inputs of four banks and
# the read bus, so the cells there are held to a lower density to leave
# room for those wires.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set array_west   [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set array_top    [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set array_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set depth        [expr {round($mouth_depth * $dbu)}]
set mouths {}
foreach upper $macros {
  set top [$upper getBBox]
  if {[$upper getOrient] ne "R0" || [$top xMin] != $array_west} continue
  set floor ""
  foreach lower $macros {
    set box [$lower getBBox]
    if {[$lower getOrient] eq "MX" && [$box xMin] == $array_west && [$box yMax] <= [$top yMin]
        && ($floor eq "" || [$box yMax] > $floor)} {
      set floor [$box yMax]
    }
  }
  set mouth [odb::dbBlockage_create $block [expr {$array_west - $depth}] $floor \
    [expr {$array_west + $depth}] [$top yMin]]
  $mouth setMaxDensity [expr {100.0 * $mouth_density}]
  set channel [expr {[$top yMin] > ($array_top + $array_bottom) / 2 ? 0 : 1}]
  dict set mouths $channel [list $floor [$top yMin]]
}

# =============================================================================
# Crossbar beside the mouths
# =============================================================================

# Every lane bit fans out to the write select of all eight banks, and wire
# length alone does not tell the placer where those gates belong. Left free,
# they drift into the channels and draw all 512 lane bits in with them. The
# write select of each channel is therefore held in a region west of its
# mouth, so that only the 256 bank input bits enter the channel. The cone is
# traced back from the bank input registers to the lane registers. Inverters
# on lane bits feed both channels and stay free.
proc write_select_cone {block channel} {
  set cone [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_bank\\?\[([0-9]+)\\?\]\.u_slice\.access_(data|row|write)} [$inst getName] -> bank]} continue
    if {$bank / 4 == $channel} {
      lappend front [[$inst findITerm D] getNet]
    }
  }
  while {[llength $front]} {
    set front [lassign $front net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $cone $inst] || [$master isBlock] || [$master isSequential]} continue
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend front [$input getNet]
        }
      }
    }
  }
  return [dict keys $cone]
}

set upper_cone [write_select_cone $block 0]
set lower_cone [write_select_cone $block 1]
set width [expr {round($crossbar_width * $dbu)}]
set gap   [expr {round($crossbar_gap * $dbu)}]
set reach [expr {round($crossbar_reach * $dbu)}]
foreach channel {0 1} cone [list $upper_cone $lower_cone] other [list $lower_cone $upper_cone] {
  lassign [dict get $mouths $channel] floor ceiling
  set region [odb::dbRegion_create $block crossbar_$channel]
  odb::dbBox_create $region [expr {$array_west - $gap - $width}] [expr {$floor - $reach}] \
    [expr {$array_west - $gap}] [expr {$ceiling + $reach}]
  set group [odb::dbGroup_create $region crossbar_$channel]
  set count 0
  foreach inst $cone {
    if {$inst ni $other} {
      $group addInst $inst
      incr count
    }
  }
  puts "global_place: write select of channel $channel, $count cells"
}

# =============================================================================
# Bank slices in their channels
# =============================================================================

# The slices of each channel, with the gates that feed their registers and
# the read chain that their registers drive, are held inside the channel.
# The region also keeps the write lanes out of it, which the placer would
# otherwise pull into the open channel, with all their wires through the
# mouth.
proc slice_cells {block channel claimed} {
  set cells [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_bank\\?\[([0-9]+)\\?\]\.u_slice\.} [$inst getName] -> bank]} continue
    if {$bank / 4 != $channel || [[$inst getMaster] isBlock]} continue
    dict set cells $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend front [list [$iterm getNet] [expr {[$iterm isInputSignal] ? "back" : "forward"}]]
      }
    }
  }
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net direction
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $cells $inst] || [$master isBlock] || [$master isSequential] || $inst in $claimed} continue
      if {$direction eq "back" && ![$iterm isOutputSignal]} continue
      if {$direction eq "forward" && ![$iterm isInputSignal]} continue
      dict set cells $inst 1
      foreach next [$inst getITerms] {
        if {($direction eq "back" && [$next isInputSignal]) || ($direction eq "forward" && [$next isOutputSignal])} {
          lappend front [list [$next getNet] $direction]
        }
      }
    }
  }
  return [dict keys $cells]
}

set array_east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set claimed [concat $upper_cone $lower_cone]
set upper_slices [slice_cells $block 0 $claimed]
set lower_slices [slice_cells $block 1 $claimed]
foreach channel {0 1} cells [list $upper_slices $lower_slices] other [list $lower_slices $upper_slices] {
  lassign [dict get $mouths $channel] floor ceiling
  set region [odb::dbRegion_create $block slices_$channel]
  odb::dbBox_create $region $array_west $floor $array_east $ceiling
  set group [odb::dbGroup_create $region slices_$channel]
  set count 0
  foreach inst $cells {
    if {$inst ni $other} {
      $group addInst $inst
      incr count
    }
  }
  puts "global_place: slices of channel $channel, $count cells"
}

# =============================================================================
# Reset synchronizers beside rst_n
# =============================================================================

# The falling edge of rst_n reaches every register through the
# synchronizers' clear arcs, within the assertion time of Event Builder
# Interface, section 11. Left free, the placer pulls them towards their
# loads, a millimetre south of the pin, and the repeaters on the way cost
# 1.4 ns. They are held in a box at the core's north edge below the pin.
set pin_box [[$block findBTerm rst_n] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core    [$block getCoreArea]
set half    [expr {round($reset_sync_width * $dbu / 2)}]
set region  [odb::dbRegion_create $block reset_sync]
odb::dbBox_create $region [expr {$pin_x - $half}] [expr {[$core yMax] - round($reset_sync_height * $dbu)}] \
  [expr {$pin_x + $half}] [$core yMax]
set group [odb::dbGroup_create $region reset_sync]
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_reset_(core|bx)\.stage[12]\$} [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
if {$count != 4} {
  error "global_place: $count reset synchronizer flip-flops, 4 expected"
}
puts "global_place: $count reset synchronizer flip-flops beside rst_n"

# =============================================================================
# Placement
# =============================================================================

global_placement -density $place_density -routability_driven

# The regions close their rows to every other cell, repair buffers and the
# clock tree included, so they go once the cells have their places.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Chains by location
source [file dirname [info script]]/scan_stitch.tcl

save_stage gplace
