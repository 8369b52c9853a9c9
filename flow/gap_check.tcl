# -----------------------------------------------------------------------------
# gap_check.tcl : same-net gaps left open in a routed stage
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/same_net_gaps.tcl

read_libraries
read_db [stage_dir $::env(STAGE)]/$design.odb

set open [bridge_gaps [ord::get_db_block] 0]
if {$open > 0} {
  error "gap_check: FAIL $open same-net gaps under the spacing in the $::env(STAGE) stage"
}
puts "gap_check: PASS no same-net gap under the spacing in the $::env(STAGE) stage"
