# -----------------------------------------------------------------------------
# clock_tree.tcl : clock trees, early SRAM clock and timing repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage place both

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# SRAM clock pins off the tree
# =============================================================================

# The SRAM clock pins are taken off before the tree is built, so that the
# tree balances the registers alone, and joined to an earlier point after.
set macro_clock {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  dict set macro_clock $inst [$pin getNet]
  $pin disconnect
}

# =============================================================================
# Trees
# =============================================================================

# The Liberty fanout limit of 8 binds clock nets too, so no cluster of sinks
# is larger.
clock_tree_synthesis -sink_clustering_size $max_fanout -buf_list $clock_buffers \
  -root_buf $clock_root_buffer

# =============================================================================
# Early SRAM clock
# =============================================================================

# Each pair of strips that face each other across a channel gets one buffer
# at the middle of its clock pins, fed from the tree net whose arrival at the
# slow corner lies closest to the register mean less the SRAM lead and the
# buffer's own delay. Nets far from the pair are charged for their wire.
set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]

proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Tree nets, from the clock port down through buffers and inverters
set tree_nets {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set front [lassign $front net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    set next [$output getNet]
    if {$next eq "NULL"} continue
    set arrival [pin_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]]]
    if {$arrival ne ""} {
      lassign [$output getAvgXY] found x y
      lappend tree_nets [list $next $arrival $x $y]
    }
    lappend front $next
  }
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set target [expr {$register_mean - $sram_clock_lead - $sram_clock_buffer_delay}]
set pairs {}
dict for {inst net} $macro_clock {
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  dict lappend pairs [expr {round($x)}] [list $inst $x $y]
}
set index 0
dict for {column members} $pairs {
  set members [lsort -real -index 2 $members]
  while {[llength $members]} {
    set pair [lrange $members 0 1]
    set members [lrange $members 2 end]
    set x [expr {([lindex $pair 0 1] + [lindex $pair end 1]) / 2}]
    set y [expr {([lindex $pair 0 2] + [lindex $pair end 2]) / 2}]
    set best ""
    foreach candidate $tree_nets {
      lassign $candidate net arrival cx cy
      set reach [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]
      set cost  [expr {abs($arrival - $target) + $reach * $sram_clock_wire_cost}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $net $cost $arrival]
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net    [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm X] connect $net
    foreach member $pair {
      [[lindex $member 0] findITerm A_CLK] connect $net
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock_tree: sram_clock_buffer_%d drives %s from %s, tree arrival %.3f ns" $index \
      [join [lmap member $pair {[lindex $member 0] getName}] ", "] [[lindex $best 0] getName] [lindex $best 2]]
    incr index
  }
}
detailed_placement

# =============================================================================
# Port budgets at the mean arrival
# =============================================================================

# The SDC is read again with the tree in place, so that the port delays
# count from the mean register arrival at each corner.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Timing repair
# =============================================================================

repair_design -max_utilization 70
repair_timing -setup -setup_margin 0 -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set timing_title "Clock tree timing, slow and fast corners, propagated clocks"
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clock_report.tcl

save_stage cts
