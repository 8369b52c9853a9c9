# -----------------------------------------------------------------------------
# place.tcl : legal sites for the new logic
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/legalize.tcl

set ::clock_tree_built 1
load_stage logic both

set file [open [stage_dir logic]/new_cells.txt]
set names [split [string trim [read $file]] "\n"]
close $file
legalize_new $names

save_stage place
