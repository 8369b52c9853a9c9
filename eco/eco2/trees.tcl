# -----------------------------------------------------------------------------
# trees.tcl : spare clock gates, tree leaves and scan chains
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../../flow/planned_tree.tcl
source [file dirname [info script]]/../legalize.tcl
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
load_stage spares both
set block [ord::get_db_block]
set db    [ord::get_db]
set dir   [stage_dir trees]
file mkdir $dir

set touched {}
set added   {}

# Spares are fixed against repair, and open for their connections here
set spares {}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend spares $inst
  }
}

# Slews of the existing tree from the start's extracted wires
read_spef -corner slow [stage_dir spares]/start.spef
read_spef -corner fast [stage_dir spares]/start.spef

proc pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 0.0
  }
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {items} {
  set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double([llength $items]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
  return [list $x $y]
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

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $name
  return $inst
}

proc new_net {name {type SIGNAL}} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType $type
  lappend ::touched $name
  return $net
}

# =============================================================================
# Groups
# =============================================================================

set groups {}
set file [open [stage_dir spares]/groups.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line group px py kind
  set flops {}
  for {set k 0} {[set flop [$block findInst spare_${group}_flop_$k]] ne "NULL"} {incr k} {
    lappend flops $flop
  }
  set region [expr {$kind eq "channel" ? "channel $py" : "open"}]
  lappend groups [list {*}[mean_point [lmap flop $flops {centre $flop}]] $group $flops $region]
}
close $file

# =============================================================================
# Spare clock gates
# =============================================================================

# Neighbouring groups of one region (the open area or one channel) are
# paired, nearest pairs first, and a buffer behind each gate drives the
# flip-flops of its pair, since the gate alone is too weak for them. A group
# left without a partner gets a gate of its own. The enable comes from the
# first of the flip-flops, which the reset clears, so the gate stays shut in
# function mode. A tied enable would leave the spares without a clock in that
# mode, and their pins unconstrained.
# Items as x, y and further fields, paired nearest first within a reach and
# a region (the field at the given index, or none)
proc pair_nearest {items reach {region_index ""}} {
  set candidates {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
      lassign [lindex $items $i] xi yi
      lassign [lindex $items $j] xj yj
      if {$region_index ne "" && [lindex $items $i $region_index] ne [lindex $items $j $region_index]} continue
      set distance [expr {abs($xi - $xj) + abs($yi - $yj)}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $i $j]
      }
    }
  }
  set partner [dict create]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance i j
    if {[dict exists $partner $i] || [dict exists $partner $j]} continue
    dict set partner $i $j
    dict set partner $j $i
  }
  set pairs {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    if {![dict exists $partner $i]} {
      lappend pairs [list [lindex $items $i]]
    } elseif {[dict get $partner $i] > $i} {
      lappend pairs [list [lindex $items $i] [lindex $items [dict get $partner $i]]]
    }
  }
  return $pairs
}

set pairs [pair_nearest $groups [expr {$spare_pair_reach * 1000}] 4]
set gates {}
set pair 0
foreach members $pairs {
  lassign [mean_point $members] x y
  set gate   [new_cell $spare_gate spare_gate_$pair $x $y]
  set buffer [new_cell $spare_gate_buffer spare_gate_${pair}_buf $x [expr {$y + round($row_height * 1000)}]]

  set flop [lindex $members 0 3 0]
  set enable [[$flop findITerm Q] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block [$flop getName]_q]
    [$flop findITerm Q] connect $enable
  }
  [$gate findITerm GATE] connect $enable
  lappend touched [$enable getName]

  set gated [new_net spare_gate_${pair}_clock CLOCK]
  [$gate findITerm GCLK] connect $gated
  [$buffer findITerm A] connect $gated
  set leaf [new_net spare_gate_${pair}_net CLOCK]
  [$buffer findITerm X] connect $leaf
  foreach member $members {
    foreach flop [lindex $member 3] {
      [$flop findITerm CLK] connect $leaf
    }
  }
  lappend gates $gate
  incr pair
}
puts "trees: [llength $gates] spare clock gates"

# =============================================================================
# Clock tree depth
# =============================================================================

# Depth of each net of the clk tree, counted in buffers from the port, and
# the buffers that drive a sink directly (the leaves)
set clock_port [$block findBTerm clk]
set depth [dict create [[$clock_port getNet] getName] 0]
set leaves [dict create]
set front [list [$clock_port getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set level [dict get $depth [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      dict set depth [$output getName] [expr {$level + 1}]
      lappend next $output
      foreach load [$output getITerms] {
        if {[$load isOutputSignal]} continue
        if {![string match "sg13g2_buf_*" [[[$load getInst] getMaster] getName]]} {
          dict set leaves [$inst getName] 1
        }
      }
    }
  }
  set front $next
}

# Depth of the inputs of the ungated leaves, which drive flip-flops
set counts [dict create]
dict for {name yes} $leaves {
  set inst [$block findInst $name]
  set output [[$inst findITerm X] getNet]
  set flops 0
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match "sg13g2_sdf*" [[[$load getInst] getMaster] getName]]} {
      set flops 1
    }
  }
  if {$flops} {
    dict incr counts [dict get $depth [[[$inst findITerm A] getNet] getName]]
  }
}
set leaf_depth [lindex [lsort -integer -stride 2 -index 1 -decreasing $counts] 0]
puts "trees: ungated leaves take their clock at depth $leaf_depth ([dict get $counts $leaf_depth] leaves)"

# Depth of the existing clock gates
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $spare_gate || [string match "spare_gate_*" [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $depth [$net getName]]} {
    dict incr counts [dict get $depth [$net getName]]
  }
}
set gate_depth [lindex [lsort -integer -stride 2 -index 1 -decreasing $counts] 0]
puts "trees: existing clock gates sit at depth $gate_depth ([dict get $counts $gate_depth] gates)"

# Upper nets at a depth with a free place, a strong driver and only branch
# buffers as loads. A weak driver's whole subtree would move with the load.
proc branch_parents {level} {
  set parents {}
  set slow_nets 0
  set full 0
  set weak 0
  set with_leaf 0
  dict for {name net_level} $::depth {
    if {$net_level != $level} continue
    set net [$::block findNet $name]
    if {[load_count $net] >= $::max_fanout} {
      incr full
      continue
    }
    set driver [driver_inst $net]
    if {$driver eq "" || [[$driver getMaster] getName] ni $::spare_parent_drivers} {
      incr weak
      continue
    }
    set ok 1
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend points [centre $inst]
      if {[$iterm isOutputSignal]} continue
      if {[dict exists $::leaves [$inst getName]] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        set ok 0
        break
      }
    }
    if {!$ok} {
      incr with_leaf
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set worst [expr {max($worst, [pin_slew $iterm])}]
      }
    }
    if {$worst <= $::spare_parent_slew} {
      lappend parents [list $net $points]
    } else {
      puts [format "trees: %s at depth %d over the slew, %.1f ps" $name $level [expr {$worst * 1000.0}]]
      incr slow_nets
    }
  }
  puts "trees: depth $level nets: [llength $parents] open, $full full, $weak weak, $with_leaf with a leaf, $slow_nets over the slew"
  return $parents
}

# The parent nearest to a point along x plus y, measured to its nearest pin,
# within a reach if one is given
proc nearest_parent {parents x y plan {reach ""}} {
  set best ""
  foreach parent $parents {
    lassign $parent net points
    set room [expr {$::max_fanout - [load_count $net]}]
    if {[dict exists $plan [$net getName]] && [dict get $plan [$net getName]] >= $room} continue
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$reach ne "" && $distance > $reach} continue
      if {$best eq "" || $distance < $best_distance} {
        set best [list $net $px $py]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc connect_parent {net iterm} {
  set fixed [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $fixed
  lappend ::touched [$net getName]
}

proc new_buffer {master name x y members} {
  set buffer [new_cell $master $name $x $y]
  set net    [new_net ${name}_net CLOCK]
  [$buffer findITerm X] connect $net
  foreach item $members {
    [lindex $item 2] connect $net
  }
  return $buffer
}

# Pins that must hang at a depth of the tree get new leaves, grouped by
# location at the middle of their pins. A leaf joins an upper net with a free
# place whose nearest pin lies within reach. Where the leaves don't all find
# one, they are grouped again one level up by branches that stand at their
# parent's nearest pin, so that the parent takes a short stub and the branch
# drives the long wire. The pins keep their depth.
proc hang_clock {items level prefix fanout leaf_master branch_master} {
  set next {}
  set position 0
  foreach members [split_by_location $items $fanout] {
    lassign [mean_point $members] x y
    set buffer [new_buffer $leaf_master ${prefix}_0_$position $x $y $members]
    lappend next [list $x $y [$buffer findITerm A]]
    incr position
  }
  set tier 0
  while {1} {
    incr level -1
    if {$level < 1} {
      error "trees: no upper clock net with a free place for $prefix"
    }
    set parents [branch_parents $level]
    set groups [expr {$tier == 0 ? [lmap item $next {list $item}] : [split_by_location $next $::max_fanout]}]
    set plan   [dict create]
    set chosen {}
    foreach members $groups {
      lassign [mean_point $members] x y
      set parent [nearest_parent $parents $x $y $plan [expr {$tier == 0 ? $::spare_clock_reach * 1000 : ""}]]
      if {$parent eq ""} {
        set chosen ""
        break
      }
      dict incr plan [[lindex $parent 0] getName]
      lappend chosen [list $members {*}$parent]
    }
    if {$chosen ne ""} {
      set position 0
      foreach entry $chosen {
        lassign $entry members net px py
        if {$tier == 0} {
          set iterm [lindex $members 0 2]
          lassign [lindex $members 0] x y
        } else {
          set buffer [new_buffer $branch_master ${prefix}_${tier}_$position $px $py $members]
          set iterm [$buffer findITerm A]
          lassign [mean_point $members] x y
          incr position
        }
        connect_parent $net $iterm
        puts [format "trees: %s on %s at depth %d, %.1f um from the middle of its loads" \
          [[$iterm getInst] getName] [$net getName] $level [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]]
      }
      return
    }
    puts "trees: $prefix tier $tier finds no parents at depth $level, grouped again"
    incr tier
    if {$tier > 1} {
      set items $next
      set next {}
      set position 0
      foreach members [split_by_location $items $::max_fanout] {
        lassign [mean_point $members] x y
        set buffer [new_buffer $branch_master ${prefix}_[expr {$tier - 1}]_$position $x $y $members]
        lappend next [list $x $y [$buffer findITerm A]]
        incr position
      }
    }
  }
}

# Items cut by location, at most fanout to a part, and a part that spreads
# further than the limit from its middle cut again in halves
proc cut_by_spread {items fanout spread} {
  set parts {}
  foreach part [split_by_location $items $fanout] {
    lassign [mean_point $part] mx my
    set widest 0
    foreach item $part {
      lassign $item x y
      set widest [expr {max($widest, abs($x - $mx) + abs($y - $my))}]
    }
    if {$widest <= $spread || [llength $part] == 1} {
      lappend parts $part
    } else {
      lappend parts {*}[cut_by_spread $part [expr {([llength $part] + 1) / 2}] $spread]
    }
  }
  return $parts
}

# =============================================================================
# Clock branches of the spare gates
# =============================================================================

# A spare gate and its buffer stand for an ungated leaf and the branch above
# it, so the gates hang one level above the leaves' inputs and the spare
# flip-flops are clocked at the depth of the ungated ones. Their tree is cut
# by location, each buffer at the middle of its loads, and the gates' own
# branches span little enough to keep the gates' clock slew within the aim.
# No existing leaf's parent takes a load.
# The root gate joins an upper net at the set depth, or one or two levels
# higher where no net there has a free place within the slew limit, and the
# tree gets one more tier for each level, so the spare flip-flops stay at the
# ungated leaves' depth.
set join ""
for {set level $spare_clock_join} {$level >= max(1, $spare_clock_join - 2)} {incr level -1} {
  set parents [branch_parents $level]
  if {[llength $parents]} {
    set join $level
    break
  }
}
if {$join eq ""} {
  error "trees: no clock net at depth $spare_clock_join or up to two levels above with a free place for the spare tree"
}

set items [lmap gate $gates {list {*}[centre $gate] [$gate findITerm CLK]}]
set level [expr {$leaf_depth - 1}]
set tier  0
while {$level - 2 > $join} {
  if {$tier == 0} {
    set parts [cut_by_spread $items $spare_branch_fanout [expr {$spare_gate_spread * 1000}]]
  } else {
    set parts [split_by_location $items $spare_branch_fanout]
  }
  set next {}
  set position 0
  foreach members $parts {
    lassign [mean_point $members] x y
    set buffer [new_buffer $spare_clock_branch eco2_clock_${tier}_$position $x $y $members]
    lappend next [list $x $y [$buffer findITerm A]]
    incr position
  }
  set items $next
  incr level -1
  incr tier
}

# A root gate joins the tree at the nearest pin of an upper net with a free
# place, and with its buffers beside it stands for one branch level. It is
# shut in function mode like the spare gates below it, which stops the whole
# spare tree, and scan enable opens it. Its enable is the output of the spare
# flip-flop nearest to it.
lassign [mean_point $items] x y
set parent [nearest_parent $parents $x $y [dict create]]
if {$parent eq ""} {
  error "trees: no clock net at depth $join with a free place for the spare tree"
}
lassign $parent net px py
set root [new_cell $spare_gate spare_gate_root $px $py]
connect_parent $net [$root findITerm CLK]
set gated [new_net spare_gate_root_clock CLOCK]
[$root findITerm GCLK] connect $gated
set position 0
foreach members [split_by_location $items $spare_branch_fanout] {
  set buffer [new_buffer $spare_clock_branch spare_gate_root_buf_$position $px \
    [expr {$py + ($position + 1) * round($row_height * 1000)}] $members]
  [$buffer findITerm A] connect $gated
  incr position
}

set spare_flops [concat {*}[lmap item $groups {lindex $item 3}]]
set best ""
foreach flop $spare_flops {
  lassign [centre $flop] fx fy
  set distance [expr {abs($fx - $px) + abs($fy - $py)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $flop
    set best_distance $distance
  }
}
set enable [[$best findITerm Q] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block [$best getName]_q]
  [$best findITerm Q] connect $enable
}
[$root findITerm GATE] connect $enable
lappend touched [$enable getName]
puts [format "trees: spare_gate_root on %s at depth %d with %d buffers, %.1f um from the middle of its loads,\
  enabled by %s" [$net getName] $join $position [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}] \
  [$best getName]]
lappend gates $root

# =============================================================================
# Clock leaves of an earlier ECO
# =============================================================================

# An ECO leaf whose loads see a slew over the aim at their clock pins keeps
# the loads near it, the others go to new leaves of its size by location,
# and all hang again at its depth from a branch of their own, which keeps
# their arrival near the old one. A leaf whose
# input alone is slow keeps its parent, since a new branch higher up would
# move its loads' arrival by more than the repair may mend. A layout of the
# flow's own stages has no such leaves.
set eco_leaves {}
foreach inst [$block getInsts] {
  if {[string match "eco1_clock_leaf_*" [$inst getName]]} {
    lappend eco_leaves [list [pin_slew [$inst findITerm A]] $inst]
  }
}
foreach entry [lsort -real -decreasing -index 0 $eco_leaves] {
  set inst [lindex $entry 1]
  set old [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  lassign [centre $inst] x y
  lassign [centre [driver_inst $old]] dx dy
  set distance [expr {abs($dx - $x) + abs($dy - $y)}]
  set input_slew [pin_slew [$inst findITerm A]]
  set load_slew 0.0
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load_slew [expr {max($load_slew, [pin_slew $iterm])}]
    lappend loads [list {*}[centre [$iterm getInst]] $iterm]
  }
  puts [format "trees: %s input slew %.1f ps, load slew %.1f ps, parent driver %.1f um away" [$inst getName] \
    [expr {$input_slew * 1000}] [expr {$load_slew * 1000}] [expr {$distance / 1000.0}]]
  if {$load_slew <= $spare_clock_aim} continue

  set suffix [string range [$inst getName] [string length eco1_clock_leaf_] end]
  set level  [dict get $depth [$old getName]]
  set items  {}
  set fixed [$old isDoNotTouch]
  $old setDoNotTouch 0
  [$inst findITerm A] disconnect
  $old setDoNotTouch $fixed
  lappend touched [$old getName]
  lappend items [list $x $y [$inst findITerm A]]
  if {$load_slew > $spare_clock_aim} {
    set far {}
    foreach item $loads {
      lassign $item lx ly
      if {abs($lx - $x) + abs($ly - $y) > $spare_leaf_keep * 1000} {
        lappend far $item
      }
    }
    # One buffer across all the far loads would be slow
    set parts [cut_by_spread $far $max_fanout [expr {$spare_leaf_keep * 1000}]]
    set position 0
    foreach half $parts {
      lassign [mean_point $half] hx hy
      set split [new_buffer [[$inst getMaster] getName] eco2_clock_split_${suffix}_$position $hx $hy $half]
      lappend items [list $hx $hy [$split findITerm A]]
      puts "trees: [llength $half] of the loads of [$inst getName] moved to eco2_clock_split_${suffix}_$position"
      incr position
    }
    lappend touched [$output getName]
  }
  hang_clock $items $level eco2_clock_redrive_$suffix $max_fanout \
    [[[driver_inst $old] getMaster] getName] $spare_clock_branch
}

# =============================================================================
# Reset and scan enable
# =============================================================================

# New leaves join the existing buffers of the next level that have a free
# place within reach. Where they don't all fit, the new buffers are grouped
# again one level up, so the tree keeps its depth.
proc extend_tree {prefix leaf_groups leaf_master branch_master reach} {
  set block [ord::get_db_block]
  set level 0
  set nets  {}
  set cells {}
  while {1} {
    set master [expr {$level == 0 ? $leaf_master : $branch_master}]
    set position 0
    while {[$block findNet ${prefix}_${level}_${position}_net] ne "NULL"} {
      incr position
    }
    if {$level == 0} {
      set clusters [lmap pins $leaf_groups {lmap iterm $pins {list {*}[centre [$iterm getInst]] $iterm}}]
    } else {
      # As many branches as the level above has free places, where it can
      # take them all at the fanout limit
      set room 0
      foreach net [$block getNets] {
        if {[string match "${prefix}_[expr {$level + 1}]_*_net" [$net getName]]} {
          incr room [expr {max(0, $::max_fanout - [load_count $net])}]
        }
      }
      set count [llength $items]
      set limit $::spare_tree_fanout
      if {$room * $::max_fanout >= $count} {
        set limit [expr {max($limit, ($count + $room - 1) / $room)}]
      }
      set clusters [split_by_location $items $limit]
    }
    set next {}
    foreach group $clusters {
      lassign [mean_point $group] x y
      set name   ${prefix}_${level}_$position
      set buffer [new_cell $master $name $x $y]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $output
      foreach item $group {
        [lindex $item 2] connect $output
      }
      lappend nets  $output
      lappend cells $buffer
      lappend next [list $x $y [$buffer findITerm A]]
      incr position
    }

    # Parents one level up with a free place
    set parents {}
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
          # A new branch stands at its parent's nearest pin, so that the
          # parent, which serves the existing tree, takes a short stub
          if {$level > 0} {
            set buffer [$iterm getInst]
            lassign [centre $buffer] x y
            set best ""
            foreach pin [$net getITerms] {
              lassign [centre [$pin getInst]] px py
              set distance [expr {abs($px - $x) + abs($py - $y)}]
              if {$best eq "" || $distance < $best_distance} {
                set best [list $px $py]
                set best_distance $distance
              }
            }
            $buffer setLocation {*}$best
          }
          $iterm connect $net
        }
        $net setDoNotTouch $fixed
        lappend nets $net
        puts "trees: [llength $iterms] new level $level buffers on [$net getName]"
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

# A leaf serves the flip-flops of one gate's groups, which stand close
# together, and the gates' scan enables get leaves of two neighbours, since
# the gates stand hundreds of microns apart. New branches
# are cut smaller than the fanout limit and take the larger buffer, since
# the spares spread over the whole core.
set reset_groups {}
set enable_groups {}
foreach members $pairs {
  set flops [concat {*}[lmap member $members {lindex $member 3}]]
  lappend reset_groups  [lmap flop $flops {$flop findITerm RESET_B}]
  lappend enable_groups [lmap flop $flops {$flop findITerm SCE}]
}
set gate_items [lmap gate $gates {list {*}[centre $gate] [$gate findITerm SCE]}]
foreach cluster [pair_nearest $gate_items [expr {$spare_pair_reach * 1000}]] {
  lappend enable_groups [lmap item $cluster {lindex $item 2}]
}

lassign [extend_tree reset_tree_0 $reset_groups $reset_leaf_buffer $spare_tree_branch $tree_reach] \
  reset_nets reset_cells
foreach net $reset_nets {
  assign_ndr -ndr reset_spacing -net [$net getName]
}
lassign [extend_tree scan_tree $enable_groups $scan_leaf_buffer $spare_tree_branch $tree_reach] \
  enable_nets enable_cells
foreach net [concat $reset_nets $enable_nets] {
  $net setDoNotTouch 1
  lappend touched [$net getName]
}
foreach cell [concat $reset_cells $enable_cells] {
  $cell setDoNotTouch 1
}

# =============================================================================
# Scan chains
# =============================================================================

# A chain is traced from its scan input through each flop's SCD and Q. Hold
# buffers of the repair may stand between two flops, so each flop is reached
# through a head pin: the input of the string of buffers and inverters that
# serves its SCD alone, or the SCD itself. Moving a head pin then moves no
# functional load.
proc chain_step {net} {
  set front [list $net]
  for {set hop 0} {$hop < 32 && [llength $front]} {incr hop} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list $inst [chain_head $iterm]]
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return ""
}

proc chain_head {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[load_count $net] != 1} {
      return $iterm
    }
    set driver [driver_inst $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return $iterm
    }
    set input ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input $pin
      }
    }
    if {$input eq ""} {
      return $iterm
    }
    set iterm $input
  }
}

set chains {}
set heads [dict create]
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set flops {}
  set net [$port getNet]
  while {[set step [chain_step $net]] ne ""} {
    lassign $step flop head
    lappend flops $flop
    dict set heads [$flop getName] $head
    set net [[$flop findITerm Q] getNet]
  }
  lappend chains $flops
}
set clk_chains [expr {[llength $chains] - 1}]
puts "trees: chains hold [lmap flops $chains {llength $flops}] flops"

# Targets: the clk chains share their flops and the spares equally, within
# one
set bases [lmap flops [lrange $chains 0 end-1] {llength $flops}]
set total [expr {[tcl::mathop::+ {*}$bases] + [llength $spare_flops]}]
set needs {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set target [expr {$total / $clk_chains + ($chain < $total % $clk_chains ? 1 : 0)}]
  lappend needs [expr {$target - [lindex $bases $chain]}]
}

# Each group's flops go as one run. The group capacity of a chain is its
# need in whole groups, rounded up, so every group goes whole to a chain near
# it and the clk chains stay within one group and one flop of each other.
# Groups placed one flop at a time went to the few chains left with room, up
# to 1.3 mm away.
set group_size [llength [lindex $groups 0 3]]
set capacity [lmap need $needs {expr {($need + $group_size - 1) / $group_size}}]
while {[tcl::mathop::+ {*}$capacity] > [llength $groups]} {
  set chain [lindex [lsort -integer -decreasing -indices $capacity] 0]
  lset capacity $chain [expr {[lindex $capacity $chain] - 1}]
}

# Units go to the nearest chain with room, nearest pairs first, each before
# the nearest original flop of that chain
proc nearest_flop {flops x y} {
  set best ""
  foreach flop $flops {
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc assign_units {units capacity} {
  set pairs {}
  set index 0
  foreach unit $units {
    lassign $unit x y
    for {set chain 0} {$chain < $::clk_chains} {incr chain} {
      lassign [nearest_flop [lindex $::chains $chain] $x $y] flop distance
      lappend pairs [list $distance $index $chain $flop]
    }
    incr index
  }
  set done [dict create]
  set result {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index chain flop
    if {[dict exists $done $index] || [lindex $capacity $chain] <= 0} continue
    dict set done $index 1
    lset capacity $chain [expr {[lindex $capacity $chain] - 1}]
    lappend result [list $index $chain $flop]
  }
  return $result
}

proc insert_run {run before} {
  set head  [dict get $::heads [$before getName]]
  set input [$head getNet]
  lappend ::touched [$input getName]
  foreach flop $run {
    set pin [expr {[dict exists $::heads [$flop getName]] ? [dict get $::heads [$flop getName]] : [$flop findITerm SCD]}]
    if {[$pin getNet] ne "NULL"} {
      lappend ::touched [[$pin getNet] getName]
    }
    $pin connect $input
    set input [[$flop findITerm Q] getNet]
    if {$input eq "NULL"} {
      set input [odb::dbNet_create $::block [$flop getName]_q]
      [$flop findITerm Q] connect $input
    }
    lappend ::touched [$input getName]
  }
  lappend ::touched [[$head getNet] getName]
  $head connect $input
}

# A chain's groups go in as one run, from the group nearest its original
# flop on to the nearest group left, since each entry from an original flop
# into the later-clocked spares needs hold buffers in shift.
set counts [lrepeat $clk_chains 0]
set units [lmap item $groups {list [lindex $item 0] [lindex $item 1] [lindex $item 3]}]
set runs [dict create]
set placed [dict create]
foreach entry [assign_units $units $capacity] {
  lassign $entry index chain flop
  dict lappend runs $chain [list $index $flop]
  dict set placed $index 1
}
set singles {}
for {set index 0} {$index < [llength $units]} {incr index} {
  if {![dict exists $placed $index]} {
    lappend singles {*}[lsort [lindex $units $index 2]]
  }
}
dict for {chain entries} $runs {
  set best ""
  foreach entry $entries {
    lassign $entry index flop
    lassign [centre $flop] fx fy
    lassign [lindex $units $index] gx gy
    set distance [expr {abs($fx - $gx) + abs($fy - $gy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  lassign $best index before
  set order [list $index]
  set left [lmap entry $entries {expr {[lindex $entry 0] == $index ? [continue] : [lindex $entry 0]}}]
  while {[llength $left]} {
    lassign [lindex $units [lindex $order end]] x y
    set next [lindex [lsort -integer -index 1 [lmap other $left {
      lassign [lindex $units $other] ox oy
      list $other [expr {abs($ox - $x) + abs($oy - $y)}]
    }]] 0 0]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
  }
  set run [concat {*}[lmap index $order {lsort [lindex $units $index 2]}]]
  insert_run $run $before
  lset counts $chain [expr {[lindex $counts $chain] + [llength $run]}]
}
set capacity {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend capacity [expr {[lindex $needs $chain] - [lindex $counts $chain]}]
}
set units [lmap flop $singles {list {*}[centre $flop] [list $flop]}]
set entries [assign_units $units $capacity]
if {[llength $entries] != [llength $units]} {
  error "trees: [expr {[llength $units] - [llength $entries]}] spare flops without a chain"
}
foreach entry $entries {
  lassign $entry index chain flop
  insert_run [lindex $units $index 2] $flop
  lset counts $chain [expr {[lindex $counts $chain] + 1}]
}
puts "trees: [llength $singles] spare flops of [expr {[llength $singles] / $group_size}] groups go in one by one"
set lengths {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend lengths [expr {[lindex $bases $chain] + [lindex $counts $chain]}]
}
puts "trees: clk chains now hold $lengths flops"

foreach inst $spares {
  $inst setDoNotTouch 1
}

# =============================================================================
# Records
# =============================================================================

set file [open $dir/touched_nets.txt w]
puts $file [join [lsort -unique $touched] "\n"]
close $file
set file [open $dir/tree_cells.txt w]
puts $file [join $added "\n"]
close $file

legalize_new $added

save_stage trees
