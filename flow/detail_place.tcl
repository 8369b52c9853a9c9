# -----------------------------------------------------------------------------
# detail_place.tcl : planned trees, port buffers and legal placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage gplace

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Synthesis leaves one tie cell for each constant, which would run nets to
# the parked pins of all eight SRAMs. Each load gets a tie cell of its own
# beside it instead.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

source [file dirname [info script]]/planned_tree.tcl

# =============================================================================
# Shared ties at the SRAM pins
# =============================================================================

# The parked SRAM pins sit side by side on the pin edge, so neighbours of the
# same value share one tie cell up to the fanout limit. Repair would split
# these nets again, so they are fixed.
set block [ord::get_db_block]
set parked [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName] -> value]} continue
  set pin   [expr {$value eq "hi" ? "L_HI" : "L_LO"}]
  set net   [[$inst findITerm $pin] getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $pin]]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  lassign [[lindex $loads 0] getAvgXY] found x y
  dict lappend parked [list [[[lindex $loads 0] getInst] getName] $pin] [list $x $y $inst]
}

set shared_ties  0
set removed_ties 0
dict for {key ties} $parked {
  set pin [lindex $key 1]
  foreach group [split_by_location $ties $max_fanout] {
    set keep [lindex $group 0 2]
    set net  [[$keep findITerm $pin] getNet]
    foreach item [lrange $group 1 end] {
      set tie [lindex $item 2]
      set old [[$tie findITerm $pin] getNet]
      foreach iterm [$old getITerms] {
        if {[$iterm getInst] ne $tie} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
      incr removed_ties
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    $keep setLocation $x [lindex [$keep getLocation] 1]
    set_dont_touch [get_nets [$net getName]]
    incr shared_ties
  }
}
puts "ties: $shared_ties tie cells serve the parked SRAM pins, $removed_ties removed"

source [file dirname [info script]]/reset_tree.tcl
source [file dirname [info script]]/scan_tree.tcl

# Port buffers, and buffer trees on the other nets over the fanout limit
buffer_ports -inputs -outputs
repair_design -max_utilization 70

# Setup repair against ideal clocks, so that the placed report shows the
# logic and wires rather than drivers that synthesis sized for short nets.
repair_timing -setup -setup_margin 0 -max_utilization 70

detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
source [file dirname [info script]]/timing.tcl

save_stage place
