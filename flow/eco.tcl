# -----------------------------------------------------------------------------
# eco.tcl : last timing repair on the routed layout
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage route both

# The hold repair before detailed routing works on global-route estimates,
# and the extracted wires leave the SRAM inputs a few tens of picoseconds
# short of the margin at the fast corner. The routed layout is extracted,
# repaired and routed again in place.
source $::env(ROUTED_REPAIR)

# =============================================================================
# Same-net gaps
# =============================================================================

source [file dirname [info script]]/same_net_gaps.tcl

# A bridge can stand closer than the spacing to a third shape, which the next
# round bridges in turn.
set block [ord::get_db_block]
set round 0
while {[set bridged [bridge_gaps $block]] > 0} {
  incr round
  puts "eco: round $round bridged $bridged same-net gaps"
  if {$round == $gap_bridge_rounds} {
    break
  }
}
if {[set open [bridge_gaps $block 0]] > 0} {
  error "eco: $open same-net gaps still open after $round rounds"
}

# =============================================================================
# Reports
# =============================================================================

check_placement -verbose
drt::check_drc -output_file [stage_dir eco]/drc.rpt
extract_for_timing [stage_dir eco]/$design.spef
set timing_title "Timing after the routed repair, slow and fast corners, extracted"
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clock_report.tcl

save_stage eco
