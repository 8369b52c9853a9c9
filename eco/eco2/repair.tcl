# -----------------------------------------------------------------------------
# repair.tcl : same-net gaps, clock moves and repair of the changed paths
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../legalize.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/arrivals.tcl
source [file dirname [info script]]/../../flow/same_net_gaps.tcl

set ::clock_tree_built 1
load_stage route both
set block [ord::get_db_block]
set dir   [stage_dir repair]
file mkdir $dir

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc close_gaps {} {
  set round 0
  while {[set bridged [bridge_gaps [ord::get_db_block]]] > 0} {
    incr round
    puts "repair: round $round bridged $bridged same-net gaps"
    if {$round == $::gap_bridge_rounds} {
      break
    }
  }
  if {[set open [bridge_gaps [ord::get_db_block] 0]] > 0} {
    error "repair: $open same-net gaps still open after $round rounds"
  }
}

# =============================================================================
# Same-net gaps
# =============================================================================

close_gaps

# =============================================================================
# Clock arrival of the existing registers
# =============================================================================

extract_for_timing $dir/$design.spef
write_arrivals $dir/arrivals.txt
set start [read_arrivals [stage_dir spares]/start_arrivals.txt]
set after [read_arrivals $dir/arrivals.txt]
set moved {}
set largest 0.0
set file [open $dir/arrival_change.txt w]
puts $file "Fast-corner early clock arrival of the registers of the start, before and after (ns)"
dict for {pin early} $start {
  if {![dict exists $after $pin]} {
    error "repair: no arrival at $pin after the ECO"
  }
  set change [expr {[dict get $after $pin] - $early}]
  set largest [expr {max($largest, abs($change))}]
  if {abs($change) > $arrival_move} {
    lappend moved [lindex [split $pin /] 0]
    puts $file [format "%-60s %9.4f %9.4f %+8.4f" $pin $early [dict get $after $pin] $change]
  }
}
close $file
puts [format "repair: %d of %d registers moved by more than %.1f ps, largest move %.1f ps" [llength $moved] \
  [dict size $start] [expr {$arrival_move * 1000}] [expr {$largest * 1000}]]

# =============================================================================
# Repair of the changed paths
# =============================================================================

# Only the nets that the ECO changed and the data nets into the registers
# whose clock moved are open to the repair, and only the ECO's own cells may
# change size. Every other net and cell is held.
set changed [dict create]
foreach step {spares trees buffer} {
  set file [open [stage_dir $step]/touched_nets.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
  }
  close $file
}
foreach name $moved {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "repair: no register $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
    dict set changed [$net getName] 1
  }
}
set new [dict create]
foreach {step list} {trees tree_cells.txt buffer repair_cells.txt} {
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
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $route_hold_margin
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
puts "repair: [llength $added] cells added by the repair"

# The repair drops the wires of nets that it tries and gives up, so every
# loaded net without wires is routed again as well
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} continue
  lappend nets $net
  incr unrouted
}
puts "repair: $unrouted nets without wires"

# Their nets are routed again, with the gaps closed after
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
  close_gaps
  extract_for_timing $dir/$design.spef
}
if {![llength $added]} {
  filler_placement $fill_cells
  global_connect
}
set file [open $dir/touched_nets.txt w]
puts $file [join [lsort -unique [lmap net $nets {$net getName}]] "\n"]
close $file

# =============================================================================
# Reports
# =============================================================================

check_placement -verbose
check_antennas -report_file $dir/antenna.rpt
drt::check_drc -output_file $dir/drc.rpt
set timing_title "Timing after the spare-cell ECO, slow and fast corners, extracted"
source [file dirname [info script]]/../../flow/timing.tcl
source [file dirname [info script]]/../../flow/clock_report.tcl

save_stage repair
