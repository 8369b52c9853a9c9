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
  -root_buf $clock_root_buffer -sink_clustering_buffer $clock_leaf_buffer -max_slew $clock_slew_aim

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
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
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
# Bunch clock alignment
# =============================================================================

# The tree builder holds the bunch clock's registers back to the arrival of
# the core registers, so that paths between the two clocks keep their hold,
# and builds that delay as a string of buffers. Delay cells give the same
# arrival with fewer cells: the string between the port buffer and the buffer
# that drives the registers is replaced by as many delay cells as come nearest
# to the arrival that the string gave.
proc clock_chain {net} {
  set chain {}
  while {1} {
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
  }
  return $chain
}

proc delay_string {count} {
  global block delay_master source_net last x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[string match bunch_delay_* [$inst getName]]} {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set net $source_net
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $delay_master bunch_delay_$index]
    set output [odb::dbNet_create $block bunch_delay_${index}_net]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    set share [expr {($index + 1.0) / ($count + 1)}]
    $cell setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    $cell setPlacementStatus PLACED
    set net $output
  }
  [$last findITerm A] disconnect
  [$last findITerm A] connect $net
  estimate_parasitics -placement
  return [expr {[pin_arrival [get_pins [$last getName]/A]] - [pin_arrival [get_pins [$::first getName]/X]]}]
}

set chain [clock_chain [[$block findBTerm bx_clk] getNet]]
if {[llength $chain] < 4} {
  puts "clock_tree: the bunch clock has [llength $chain] buffers in series, left as built"
} else {
  set first  [lindex $chain 0]
  set last   [lindex $chain end]
  set inner  [lrange $chain 1 end-1]
  estimate_parasitics -placement
  set target [expr {[pin_arrival [get_pins [$last getName]/A]] - [pin_arrival [get_pins [$first getName]/X]]}]
  lassign [$first getLocation] x0 y0
  lassign [$last getLocation] x1 y1

  set delay_master [[ord::get_db] findMaster $bunch_delay_cell]
  set source_net   [[$first findITerm X] getNet]
  set sink_net     [[$last findITerm A] getNet]
  foreach inst $inner {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $sink_net} {
      odb::dbNet_destroy $net
    }
  }
  [$last findITerm A] disconnect
  odb::dbNet_destroy $sink_net

  set guess [expr {max(1, round($target / $bunch_delay_estimate))}]
  set best  ""
  foreach candidate [list [expr {$guess - 1}] $guess [expr {$guess + 1}]] {
    if {$candidate < 1} continue
    set delay [delay_string $candidate]
    if {$best eq "" || abs($delay - $target) < abs([lindex $best 1] - $target)} {
      set best [list $candidate $delay]
    }
  }
  lassign $best count delay
  delay_string $count
  puts [format "clock_tree: bunch clock string of %d buffers, %.3f ns, replaced by %d delay cells, %.3f ns" \
    [llength $inner] $target $count $delay]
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
