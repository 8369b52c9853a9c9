# -----------------------------------------------------------------------------
# settings.tcl : settings of the spare-cell ECO
# -----------------------------------------------------------------------------

# =============================================================================
# Groups
# =============================================================================

# Tile pitch of the open area and groups per channel, in micrometres
set spare_pitch          180.0
set spare_channel_groups 11
set spare_channel_min    100.0

# A group needs this much free site area (um2) in a window of this width
# (um) around its point, about twice its own cells
set spare_room   1300.0
set spare_window 60

# Clearance of a group's point from the macro strips and the keep-out (um)
set spare_clearance 20.0

# Cells of one group: kind, master and count
set spare_kinds {
  inv   sg13g2_inv_1      7
  nand  sg13g2_nand2_1    5
  nor   sg13g2_nor2_1     4
  aoi   sg13g2_a22oi_1    8
  oai   sg13g2_o21ai_1    6
  mux   sg13g2_mux2_1     2
  xor   sg13g2_xor2_1     2
  buf   sg13g2_buf_4      2
  diode sg13g2_antennanp  2
  flop  sg13g2_sdfrbpq_1  4
}
set spare_tie        sg13g2_tielo
set spare_tie_loads  8

# =============================================================================
# Clock gates and trees
# =============================================================================

set spare_gate        sg13g2_slgcp_1
set spare_gate_buffer sg13g2_buf_8

# Groups of one region are paired, nearest first, within this distance (um)
set spare_pair_reach 260

# Loads per new branch and root buffer, the most that a branch of spare
# gates may spread from its middle (um), and the depth of the upper net
# that the root gate joins
set spare_branch_fanout 4
set spare_gate_spread   250
set spare_clock_join    3
set spare_clock_branch  sg13g2_buf_16

# Slow-corner slew aim of the clock pins, and the most that an upper net may
# show at its loads to take a new branch (ns)
set spare_clock_aim   0.150
set spare_parent_slew 0.120
set spare_parent_drivers {sg13g2_buf_8 sg13g2_buf_16}

# An earlier ECO's leaf over the aim keeps the loads within this distance (um)
set spare_leaf_keep 100

# New clock buffers join an upper net whose nearest pin lies within this
# distance (um), or are grouped again one level up
set spare_clock_reach 300

# New reset and scan-enable leaves join branches with a free place within
# this distance (database units), or are grouped again one level up under
# new branches of at most this fanout and this master.
set tree_reach 300000
set spare_tree_fanout 4
set spare_tree_branch sg13g2_buf_16

# =============================================================================
# Repair
# =============================================================================

set repair_setup_margin 0.6
set repair_hold_margin  0.08

# Hold margin of the repair after routing, in the flow's view; the fix step
# repairs hold in sign-off's view
set route_hold_margin 0.0

# Hold margin of the last repair, in sign-off's own view of the fast corner,
# above the release's hold goal of 0.05 ns
set fix_hold_margin 0.07

# A register whose fast-corner clock arrival moves by more than this (ns)
# opens its data nets to the repair
set arrival_move 0.001
