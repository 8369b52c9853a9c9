# -----------------------------------------------------------------------------
# reset_tree.tcl : planned buffer tree on the synchronized resets
# -----------------------------------------------------------------------------

# Design repair would buffer a reset net of thousands of clear pins for slew
# alone, which gave chains of over thirty buffers in series. Each such net
# gets a tree of equal depth instead: the loads are split by location into
# groups of at most the fanout limit, a buffer is placed at the middle of
# each group, and the buffers are grouped again the same way until one root
# buffer drives them all.

source [file dirname [info script]]/planned_tree.tcl

set block [ord::get_db_block]

# =============================================================================
# Reset nets
# =============================================================================

# A reset net is found by its loads: more clear pins than the fanout limit,
# driven by logic rather than a tie cell.
set reset_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set clears 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr clears
    }
  }
  if {$clears > $max_fanout && $driver ne "" && ![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
    lappend reset_nets $net
  }
}
if {![llength $reset_nets]} {
  error "reset_tree: no net drives more than $max_fanout clear pins"
}

# =============================================================================
# Trees
# =============================================================================

set reset_tree_nets {}
set tree_index 0
foreach net $reset_nets {
  lassign [build_planned_tree $net reset_tree_$tree_index \
    $reset_leaf_buffer $reset_branch_buffer $reset_root_buffer] nets cells
  fix_planned_tree $nets $cells
  lappend reset_tree_nets {*}$nets
  incr tree_index
}

# The branches run beside switching wires for hundreds of microns, so the
# tree is routed at twice the spacing to keep coupled noise off the clear
# pins.
create_ndr -name reset_spacing -spacing *2
foreach net $reset_tree_nets {
  assign_ndr -ndr reset_spacing -net [$net getName]
}
