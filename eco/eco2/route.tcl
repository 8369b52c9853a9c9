# -----------------------------------------------------------------------------
# route.tcl : incremental route of the new and changed nets
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
load_stage buffer both
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

set names {}
foreach list [list [stage_dir spares]/touched_nets.txt [stage_dir trees]/touched_nets.txt \
    [stage_dir buffer]/touched_nets.txt] {
  set file [open $list]
  foreach name [split [string trim [read $file]] "\n"] {
    lappend names $name
  }
  close $file
}

# =============================================================================
# Global route
# =============================================================================

# The changed nets lose their wires and are reconnected pin by pin, which
# marks them for the incremental global route. Every other net keeps its
# guides and wires.
global_route -start_incremental
set changed 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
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
  incr changed
}
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file [stage_dir route]/congestion.rpt
puts "route: $changed nets routed again"

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -output_drc [stage_dir route]/drc.rpt -verbose 1
check_antennas -report_file [stage_dir route]/antenna.rpt

# =============================================================================
# Reports
# =============================================================================

extract_for_timing [stage_dir route]/$design.spef
set timing_title "Timing after the ECO route, slow and fast corners, extracted"
source [file dirname [info script]]/../../flow/timing.tcl

save_stage route
