# -----------------------------------------------------------------------------
# fix.tcl : hold repair in sign-off's view of the fast corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../legalize.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../../flow/same_net_gaps.tcl

# Sign-off picks the register nearest the mean clock arrival as the
# reference of the port budgets, and the ECO's new registers and moved
# clocks change that pick. The flow's own view cannot follow it, so the last
# hold repair reads sign-off's parasitics and constraints of the fast corner
# from its timing run on the repaired layout, one corner in the session.
set ::clock_tree_built 1
set timing $::env(ECO_TIMING)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(LIB_FAST) {
  read_liberty $lib
}
read_db [stage_dir repair]/$design.odb
source $::platform/setRC.tcl
restore_via_resistance
read_spef $timing/parasitics/fast_1p32V_m40C.spef
read_sdc $timing/timing/func/fast_1p32V_m40C/effective.sdc

set block [ord::get_db_block]
set dir   [stage_dir fix]
file mkdir $dir

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

puts [format "fix: hold WNS %.4f ns before" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# =============================================================================
# Repair held to the ECO's nets
# =============================================================================

# The same nets as in the repair step are open: the changed nets and the
# data nets of the registers whose clock moved. Only the ECO's cells may
# change size.
set changed [dict create]
foreach step {spares trees buffer repair} {
  set file [open [stage_dir $step]/touched_nets.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
  }
  close $file
}
set file [open [stage_dir repair]/arrival_change.txt]
gets $file
while {[gets $file line] >= 0} {
  set name [lindex [split [lindex $line 0] /] 0]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "fix: no register $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
    dict set changed [$net getName] 1
  }
}
close $file

set new [dict create]
foreach {step list} {trees tree_cells.txt buffer repair_cells.txt repair repair_cells.txt} {
  set file [open [stage_dir $step]/$list]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set new $name 1
  }
  close $file
}
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $changed [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $fix_hold_margin} {
  source $::env(HOLD_REPAIR)
}
foreach object $held {
  $object setDoNotTouch 0
}

set added {}
set nets {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} continue
  lappend added [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}
set file [open $dir/repair_cells.txt w]
puts $file [join $added "\n"]
close $file
puts "fix: [llength $added] cells added by the repair"

# Nets that sign-off's extraction found open on the repaired layout are
# routed again, as are the loaded nets that the repair left without wires
# when it tried and gave up on them.
set text [read [set report [open $timing/report.json]]][close $report]
foreach {match names} [regexp -all -inline {partial parasitics \(unrouted or open\?\): ([^"]*)} $text] {
  regsub { and [0-9]+ more$} $names {} names
  foreach name [split $names ","] {
    set net [$block findNet [string trim $name]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} continue
  lappend nets $net
  incr unrouted
}
puts "fix: $unrouted nets without wires"
puts [format "fix: hold WNS %.4f ns after, new wires estimated" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# =============================================================================
# Route of the repair's nets
# =============================================================================

if {[llength $nets]} {
  if {[llength $added]} {
    legalize_new $added
  }
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set net_fixed [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst  [$iterm getInst]
      set fixed [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $fixed
    }
    $net setDoNotTouch $net_fixed
  }
  global_route -end_incremental -allow_congestion -verbose
  detailed_route -output_drc $dir/route_drc.rpt -verbose 1
  set round 0
  while {[set bridged [bridge_gaps $block]] > 0} {
    incr round
    puts "fix: round $round bridged $bridged same-net gaps"
    if {$round == $gap_bridge_rounds} {
      break
    }
  }
  if {[set open [bridge_gaps $block 0]] > 0} {
    error "fix: $open same-net gaps still open after $round rounds"
  }
}
if {![llength $added]} {
  filler_placement $fill_cells
  global_connect
}
set file [open $dir/touched_nets.txt w]
puts $file [join [lsort -unique [lmap net $nets {$net getName}]] "\n"]
close $file

check_placement -verbose
check_antennas -report_file $dir/antenna.rpt
drt::check_drc -output_file $dir/drc.rpt

save_stage fix
