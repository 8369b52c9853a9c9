# -----------------------------------------------------------------------------
# trees.tcl : new flip-flops on the clock, reset and scan trees
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/planned_tree.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/legalize.tcl

set ::clock_tree_built 1
load_stage place both
set block [ord::get_db_block]
set dir   [stage_dir trees]
file mkdir $dir

set flops {}
set file [open [stage_dir logic]/new_flops.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lappend flops [$block findInst [lindex $line 0]]
}
close $file

set touched {}
set added   {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# =============================================================================
# Clock
# =============================================================================

# The new flip-flops get leaf buffers of their own, grouped by location as
# the tree builder groups them, each driven from the parent of the nearest
# ungated core clock leaf whose parent has a free place. The tree keeps its
# depth, and each new leaf is as loaded as its neighbours.
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [driver_inst $net]
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set flops_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match "sg13g2_slgcp*" [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
      break
    }
  }
  set driver [driver_inst $net]
  if {!$flops_only || $driver eq "" || [ungated_root $net] ne "clk"} continue
  lappend leaf_buffers [list $driver {*}[centre $driver]]
}
puts "trees: [llength $leaf_buffers] ungated core clock leaves"

set items {}
foreach flop $flops {
  lappend items [list {*}[centre $flop] [$flop findITerm CLK]]
}
set clock_cells {}
set position 0
foreach group [split_by_location $items $max_fanout] {
  set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
  set best ""
  foreach leaf $leaf_buffers {
    lassign $leaf driver lx ly
    set parent [[$driver findITerm A] getNet]
    if {[load_count $parent] >= $max_fanout} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "trees: no clock leaf parent with a free place for the group at ($x, $y)"
  }
  set parent [[$best findITerm A] getNet]
  set name   eco1_clock_leaf_$position
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  [$buffer findITerm A] connect $parent
  foreach item $group {
    [lindex $item 2] connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend clock_cells $buffer
  lappend touched [$output getName] [$parent getName]
  puts [format "trees: %s drives %d flip-flops from %s, beside %s at %.1f um" $name [llength $group] \
    [$parent getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr position
}

# =============================================================================
# Reset and scan enable
# =============================================================================

# New leaves join the existing buffers of the next level that have a free
# place within reach. Where they don't all fit, the new buffers are grouped
# again one level up, so the tree keeps its depth.
proc extend_tree {prefix pins leaf_master branch_master reach} {
  set block [ord::get_db_block]
  set items {}
  foreach iterm $pins {
    lappend items [list {*}[centre [$iterm getInst]] $iterm]
  }
  set level 0
  set nets  {}
  set cells {}
  while {1} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $branch_master}]]
    set position 0
    while {[$block findNet ${prefix}_${level}_${position}_net] ne "NULL"} {
      incr position
    }
    set next {}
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

    # Parents one level up with a free place
    set parents {}
    set free 0
    set upper [expr {$level + 1}]
    foreach net [$block getNets] {
      if {![string match "${prefix}_${upper}_*_net" [$net getName]]} continue
      set room [expr {$::max_fanout - [load_count $net]}]
      if {$room <= 0} continue
      lappend parents [list $net {*}[centre [driver_inst $net]] $room]
    }
    set plan {}
    foreach item $next {
      lassign $item x y iterm
      set best ""
      foreach parent $parents {
        lassign $parent net px py room
        if {[dict exists $plan $net] && [llength [dict get $plan $net]] >= $room} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$level == 0 && $distance > $reach} continue
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        set plan ""
        break
      }
      dict lappend plan $best $iterm
    }
    if {$plan ne ""} {
      dict for {net iterms} $plan {
        set fixed [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm $iterms {
          $iterm connect $net
        }
        $net setDoNotTouch $fixed
        lappend nets $net
        puts [format "trees: %d new level %d buffers on %s" [llength $iterms] $level [$net getName]]
      }
      break
    }
    if {[llength $parents] == 0 && [llength $next] == 1} {
      error "trees: $prefix has no parent with a free place"
    }
    set items $next
    incr level
  }
  return [list $nets $cells]
}

set reset_pins {}
set enable_pins {}
foreach flop $flops {
  lappend reset_pins  [$flop findITerm RESET_B]
  lappend enable_pins [$flop findITerm SCE]
}

lassign [extend_tree reset_tree_0 $reset_pins $reset_leaf_buffer $reset_branch_buffer $tree_reach] \
  reset_nets reset_cells
foreach net $reset_nets {
  assign_ndr -ndr reset_spacing -net [$net getName]
}
lassign [extend_tree scan_tree $enable_pins $scan_leaf_buffer $scan_branch_buffer $tree_reach] \
  enable_nets enable_cells

foreach net [concat $reset_nets $enable_nets] {
  $net setDoNotTouch 1
  lappend touched [$net getName]
}
foreach cell [concat $reset_cells $enable_cells] {
  $cell setDoNotTouch 1
}
foreach cell [concat $clock_cells $reset_cells $enable_cells] {
  lappend added [$cell getName]
}

# =============================================================================
# Scan chain
# =============================================================================

# The new flip-flops go into the chain after the nearest core flip-flop, in
# nearest-neighbour order, and hand on to its old successor.
set scan_cell [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set new_names [lmap flop $flops {$flop getName}]
lassign [centre [lindex $flops 0]] cx cy
set anchor ""
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_cell || [$inst getName] in $new_names} continue
  if {[ungated_root [[$inst findITerm CLK] getNet]] ne "clk"} continue
  set net [[$inst findITerm Q] getNet]
  set successor ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set successor $iterm
    }
  }
  if {$successor eq ""} continue
  lassign [centre $inst] x y
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$anchor eq "" || $distance < $anchor_distance} {
    set anchor $inst
    set anchor_distance $distance
    set anchor_next $successor
  }
}
if {$anchor eq ""} {
  error "trees: no core flip-flop hands on to a successor directly"
}

set order {}
set left $flops
lassign [centre $anchor] x y
while {[llength $left]} {
  set best ""
  foreach flop $left {
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  lassign [centre $best] x y
}

set chain_net [$anchor_next getNet]
$anchor_next disconnect
foreach flop $order {
  [$flop findITerm SCD] connect $chain_net
  lappend touched [$chain_net getName]
  set chain_net [[$flop findITerm Q] getNet]
}
$anchor_next connect $chain_net
lappend touched [$chain_net getName]
puts [format "trees: %d flip-flops in the chain after %s, before %s" [llength $order] \
  [$anchor getName] [[$anchor_next getInst] getName]]

# =============================================================================
# Records
# =============================================================================

set file [open $dir/touched_nets.txt w]
foreach name [lsort -unique $touched] {
  puts $file $name
}
close $file
set file [open $dir/tree_cells.txt w]
foreach name $added {
  puts $file $name
}
close $file

legalize_new $added

save_stage trees
