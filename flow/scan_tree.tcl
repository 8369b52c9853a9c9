# -----------------------------------------------------------------------------
# scan_tree.tcl : planned buffer tree on the scan enable
# -----------------------------------------------------------------------------

# The scan enable reaches every flop and clock gate. Design repair buffered
# it as a data net at the functional clock, with about a quarter more cells
# than a tree of the fanout limit. It is held constant in both modes, and in
# shift the tester gives it a whole 40 ns cycle, so the tree is built of the
# smallest buffers that keep the slew limit.

source [file dirname [info script]]/planned_tree.tcl

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set loads   [expr {[llength [$scan_en getITerms]]}]
if {$loads <= $max_fanout} {
  error "scan_tree: scan_en has only $loads loads"
}

lassign [build_planned_tree $scan_en scan_tree \
  $scan_leaf_buffer $scan_branch_buffer $scan_root_buffer] scan_tree_nets scan_tree_cells
fix_planned_tree $scan_tree_nets $scan_tree_cells
