# -----------------------------------------------------------------------------
# reset_report.tcl : reset tree shape and insertion delay
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE) both

# Sign-off's own parasitics where its run has left them, else extraction
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $::env(SPEF_DIR)/$name.spef
    if {![file exists $spef]} {
      error "reset_report: no parasitics in $spef"
    }
    read_spef -corner $corner $spef
  }
  set parasitics "sign-off parasitics from $::env(SPEF_DIR)"
} else {
  extract_for_timing [stage_dir $::env(STAGE)]/$design.spef
  set parasitics "parasitics extracted by the flow"
}

set block [ord::get_db_block]

# =============================================================================
# Roots
# =============================================================================

# The root of a tree is the net that the reset synchronizer's output drives:
# the net of a non-buffer cell whose fan-out, through buffers alone, holds
# more clear pins than the fanout limit. A spare buffer's output is open, so
# it ends the walk like any other load pin.
proc tree_loads {net} {
  set pins    {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend buffers $inst
    } else {
      lappend pins $iterm
    }
  }
  return [list $pins $buffers]
}

# A copy of one leaf's clear pins on another leaf, for the fault case
if {[info exists ::env(RESET_FAULT)] && $::env(RESET_FAULT) ne ""} {
  set donor    [[$block findInst reset_tree_0_0_0] findITerm X]
  set receiver [[$block findInst reset_tree_0_0_1] findITerm X]
  set target [$receiver getNet]
  [$donor getNet] setDoNotTouch 0
  $target setDoNotTouch 0
  set moved  [lmap iterm [[$donor getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $target
  }
  puts "reset_report: fault case, the clear pins of reset_tree_0_0_0 moved to reset_tree_0_0_1"
}

set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match "sg13g2_buf_*" [[$driver getMaster] getName]]} continue
  lassign [tree_loads $net] pins buffers
  if {![llength $buffers]} continue
  set clears [llength [lsearch -all [lmap pin $pins {[$pin getMTerm] getName}] RESET_B]]
  set front $buffers
  while {[llength $front] && $clears <= $max_fanout} {
    set front [lassign $front inst]
    lassign [tree_loads [[$inst findITerm X] getNet]] pins below
    incr clears [llength [lsearch -all [lmap pin $pins {[$pin getMTerm] getName}] RESET_B]]
    lappend front {*}$below
  }
  if {$clears > $max_fanout} {
    lappend roots $net
  }
}
if {![llength $roots]} {
  error "reset_report: no reset tree found"
}

# =============================================================================
# Shape
# =============================================================================

# Walk each tree from its root, counting buffers to each clear pin and the
# loads of every net on the way.
set failures {}
set report_file [expr {[info exists ::env(RESET_REPORT)] ? $::env(RESET_REPORT) : "[stage_dir $::env(STAGE)]/reset.rpt"}]
set report [open $report_file w]
puts $report "Reset trees of the $::env(STAGE) layout, $parasitics."
puts $report "Depth is the number of buffers from the root net to a clear pin."
puts $report ""
puts $report [format "%-12s %8s %8s %8s %8s %10s" root "clears" buffers depth "fanout" "other pins"]
set clear_pins {}
foreach root $roots {
  set front    [list [list $root 0]]
  set buffers  0
  set depths   {}
  set widest   0
  set others   0
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net depth
    lassign [tree_loads $net] pins below
    set loads [expr {[llength $pins] + [llength $below]}]
    if {$loads > $widest} {
      set widest $loads
    }
    if {$loads > $max_fanout} {
      lappend failures "net [$net getName] has $loads loads, over the limit of $max_fanout"
    }
    foreach pin $pins {
      if {[[$pin getMTerm] getName] eq "RESET_B"} {
        dict incr depths $depth
        lappend clear_pins [list [$root getName] "[[$pin getInst] getName]/RESET_B"]
      } else {
        incr others
      }
    }
    foreach inst $below {
      incr buffers
      lappend front [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    }
  }
  set clears [tcl::mathop::+ {*}[dict values $depths]]
  puts $report [format "%-12s %8d %8d %8s %8d %10d" [$root getName] $clears $buffers \
    [join [lsort -integer [dict keys $depths]] ","] $widest $others]
  if {[dict size $depths] != 1} {
    lappend failures "tree [$root getName] reaches its clear pins at depths [dict keys $depths]"
  }
}

# =============================================================================
# Insertion delay
# =============================================================================

# From the root driver's output to the clear pins, on the rising edge that
# releases the reset
proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "reset_report: no rising arrival at [get_full_name $pin] ($corner)"
  }
  return $late
}

puts $report ""
puts $report [format "%-12s %-6s %8s %8s %8s %8s" root corner count min mean max]
foreach root $roots {
  set driver [get_pins -of_objects [get_nets [$root getName]] -filter "direction == output"]
  foreach corner {slow fast} {
    set start [rising_arrival $driver $corner]
    set delays {}
    foreach entry $clear_pins {
      lassign $entry name pin
      if {$name eq [$root getName]} {
        lappend delays [expr {[rising_arrival [get_pins $pin] $corner] - $start}]
      }
    }
    set delays [lsort -real $delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts $report [format "%-12s %-6s %8d %8.3f %8.3f %8.3f" [$root getName] $corner [llength $delays] \
      [lindex $delays 0] $mean [lindex $delays end]]
  }
}
puts $report ""
puts $report "Times in ns, late arrivals of the clk edge that launches the release."
close $report
puts [read [set file [open $report_file]]][close $file]

if {[llength $failures]} {
  foreach failure $failures {
    puts "reset_report: FAIL $failure"
  }
  error "reset_report: [llength $failures] faults in the reset trees"
}
puts "reset_report: PASS"
