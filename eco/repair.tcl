# -----------------------------------------------------------------------------
# repair.tcl : same-net gaps and repair of the changed paths
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
load_stage route both
set block [ord::get_db_block]

# =============================================================================
# Same-net gaps
# =============================================================================

source [file dirname [info script]]/../flow/same_net_gaps.tcl

set round 0
while {[set bridged [bridge_gaps $block]] > 0} {
  incr round
  puts "repair: round $round bridged $bridged same-net gaps"
  if {$round == $gap_bridge_rounds} {
    break
  }
}
if {[set open [bridge_gaps $block 0]] > 0} {
  error "repair: $open same-net gaps still open after $round rounds"
}

# =============================================================================
# Reports
# =============================================================================

check_placement -verbose
drt::check_drc -output_file [stage_dir repair]/drc.rpt
extract_for_timing [stage_dir repair]/$design.spef
set timing_title "Timing after the ECO, slow and fast corners, extracted"
source [file dirname [info script]]/../flow/timing.tcl
source [file dirname [info script]]/../flow/clock_report.tcl

save_stage repair
