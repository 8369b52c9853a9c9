# -----------------------------------------------------------------------------
# settings.tcl : layout settings of evb by stage
# -----------------------------------------------------------------------------

# =============================================================================
# Kit
# =============================================================================

set site_name        CoreSite
set site_width       0.48
set row_height       3.78
set track_x          0.48
set track_y          0.42
set scan_flop_area   63.504
set flop_pattern     {^sg13g2_s?dfrbpq?_[0-9]$}
set signal_layers    Metal2-Metal5
set clock_layers     Metal3-Metal5

# =============================================================================
# Floorplan
# =============================================================================

set util_target      0.47
set die_aspect       1.5
set core_margin_x    24.96
set core_margin_y    26.46
set keepout_x_share  0.25
set keepout_y_share  [expr {1.0 / 3.0}]

# Cell area of the synthesized netlist, with every flop counted as the scan
# flop, and the macro area. Synthesis writes them for the floorplan report.
set measured_scan_area  0.0
set measured_macro_area 0.0
set area_file $::env(BUILD)/synth/area.tcl
if {[file exists $area_file]} {
  source $area_file
}

# The outline was fixed at RTL freeze from the areas of that netlist, and
# later netlists keep it.
set outline_scan_area   938674.4
set outline_macro_area  745444.3

# The core is notched around the keep-out with a clearance that holds the
# core ring, so that the ring never enters it.
set keepout_clear_x  24.96
set keepout_clear_y  22.68

# Core area less the notch must hold the cells and macros at the target
# utilization. The die is W by H = W/1.5 with the core inset by the margins,
# and the keep-out is a quarter of the die width by a third of its height, so
#   (W - 2mx)(H - 2my) - (W/4 - mx + cx)(H/3 - my + cy) = (cells + macros) / 0.47
# which is solved for W by bisection.
set usable_target [expr {($outline_scan_area + $outline_macro_area) / $util_target}]
set low  500.0
set high 10000.0
while {$high - $low > 0.01} {
  set width  [expr {($low + $high) / 2.0}]
  set height [expr {$width / $die_aspect}]
  set notch  [expr {($width * $keepout_x_share - $core_margin_x + $keepout_clear_x) \
                    * ($height * $keepout_y_share - $core_margin_y + $keepout_clear_y)}]
  set usable [expr {($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y) - $notch}]
  if {$usable < $usable_target} {
    set low $width
  } else {
    set high $width
  }
}

# Whole sites and rows; the core grows to the next one
set core_sites   [expr {int(ceil(($high - 2 * $core_margin_x) / $site_width))}]
set core_rows    [expr {int(ceil(($high / $die_aspect - 2 * $core_margin_y) / $row_height))}]
set core_width   [expr {$core_sites * $site_width}]
set core_height  [expr {$core_rows * $row_height}]
set die_width    [expr {$core_width + 2 * $core_margin_x}]
set die_height   [expr {$core_height + 2 * $core_margin_y}]

# Keep-out in the south-east corner of the die, and the notch of the core
# around it, on whole sites and rows
set keepout_x    [expr {$die_width - $site_width * round($die_width * $keepout_x_share / $site_width)}]
set keepout_y    [expr {$row_height * round($die_height * $keepout_y_share / $row_height)}]
set notch_x      [expr {$keepout_x - $keepout_clear_x}]
set notch_y      [expr {$keepout_y + $keepout_clear_y}]
set usable_area  [expr {$core_width * $core_height - ($core_margin_x + $core_width - $notch_x) * ($notch_y - $core_margin_y)}]
set start_util   [expr {($measured_scan_area + $measured_macro_area) / $usable_area}]

# =============================================================================
# Macros
# =============================================================================

# Two columns of four strips in the north-east. From the top: R0 with pins
# down, a channel, MX with pins up, the gap between pairs, and the second pair
# alike. The east column leaves a corridor for the upper read bus.
set macro_channel    240.0
set macro_pair_gap   20.0
set macro_column_gap 60.0
set macro_corridor   60.0
set macro_top_gap    0.0
set macro_halo       2.0

# =============================================================================
# Pins
# =============================================================================

set pin_layer_side   Metal3
set pin_layer_top    Metal2
set pin_edge_gap     20.0
set pin_link_gap     3
set pin_top_pitch    9.6
set pin_east_pitch   3.36
set pin_scan_pitch   19.2

# =============================================================================
# Power grid
# =============================================================================

# Top metal lines stay 5 um wide at most and 5 um apart, which keeps clear
# of the wide-line spacing rule of the thick metals.
set ring_width       5.0
set ring_spacing     5.0
set ring_offset      2.0
set rail_width       0.44
# Metal5 runs along the rails, so a strap lies in the middle of a row, 1 um
# wide, which leaves room for the TopMetal1 via stacks of the rails on either
# side. The rails join the grid through those stacks alone, since vias from
# Metal1 to a parallel Metal5 strap would wall off Metal2 to Metal4 along it.
set strap_m5_width   1.0
set strap_m5_pitch   [expr {24 * $row_height}]
set strap_m5_offset  [expr {1.5 * $row_height - $strap_m5_width / 2}]
set strap_m5_spacing [expr {12 * $row_height - $strap_m5_width}]
set strap_tm1_width  2.2
set strap_tm1_pitch  75.6
set strap_tm1_offset 13.6
set macro_strap_width  2.0
set macro_strap_pitch  20.0

# =============================================================================
# Placement
# =============================================================================

# About 750 nets cross the inner edge of each write select region, most of
# them lane bits. At 420 um the region's width left the vertical tracks
# across that edge full, so the region is wider and the crossing spreads.
# The gap between the regions and the array carries the wires between the
# allocator and the lanes past the array's south-west corner, which 40 um
# left full.
set place_density    0.60
set mouth_density    0.5
set mouth_depth      60.0
set crossbar_width   480.0
set crossbar_gap     60.0
set crossbar_reach   30.0

# Box of the reset synchronizers at the core's north edge, centred on rst_n
set reset_sync_width  40.0
set reset_sync_height 20.0

set scan_chains      16
set bunch_chain      15

# Height of the bands of rows in which a chain keeps to one clock net at a time
set scan_band        40.0
set max_fanout       8
set routing_adjust   {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set series_reach     10.0

# Reset tree, by level: eight clear pins at the leaves, and long wires above
set reset_leaf_buffer   sg13g2_buf_2
set reset_branch_buffer sg13g2_buf_8
set reset_root_buffer   sg13g2_buf_16

# Scan enable tree, sized for the shift clock
set scan_leaf_buffer    sg13g2_buf_1
set scan_branch_buffer  sg13g2_buf_4
set scan_root_buffer    sg13g2_buf_8

# =============================================================================
# Clock tree
# =============================================================================

# The tree builder puts the root cell at the root of every gated clock as
# well, and 282 of the 289 gates drive fewer than 40 registers, so the root
# cell is of size 4 and the builder adds larger cells where a trunk needs them.
set clock_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer       sg13g2_buf_4

# Sign-off bounds the slew at clock pins to 150 ps at the typical corner.
# The tree's own aim of 84 ps at the slow corner took a quarter of the clock
# power in leaf buffers of size 8. An aim of 150 ps at the slow corner keeps
# the typical slew near 110 ps and lets leaves of size 4 drive full clusters.
set clock_leaf_buffer       sg13g2_buf_4
set clock_slew_aim          0.15

# The SRAMs are clocked ahead of the registers, which gives the read path
# time and the macro inputs their hold. At 0.5 ns the macro inputs still took
# 533 hold buffers while their setup had 5.7 ns to spare, so the lead is
# larger. The read registers then need more hold buffers, fewer in all.
set sram_clock_buffer       sg13g2_buf_8
set sram_clock_lead         0.8
set sram_clock_buffer_delay 0.15
set sram_clock_wire_cost    0.0005
set bunch_delay_cell        sg13g2_dlygate4sd3_1
set bunch_delay_estimate    0.6
set hold_margin             0.1

# =============================================================================
# Routed repair
# =============================================================================

# Sign-off reads the fast corner with 0.88 times the extracted capacitance,
# which the flow's single extraction does not, and its hold slack came out
# 0.024 ns under the flow's on release 1.0. The block keeps 0.05 ns at
# sign-off, so the last hold repair aims at 0.08 ns.
set eco_hold_margin         0.08

# The block keeps 0.5 ns of setup slack for the chip's flat timing. Sign-off
# read 0.06 ns less than the flow's last extraction on release 1.0, so the
# last repair aims 0.1 ns above the 0.5 ns.
set eco_setup_margin        0.6

# Sign-off's slow corner takes 1.12 times the extracted capacitance, which
# the flow's single extraction does not. On release 2.0 a path of weak gates
# on long nets from bank 7 to the output buffer read 0.23 ns at sign-off
# against more than 0.72 ns in the flow. A fill share of 0.012 puts 12 %
# more wire capacitance on the paths near the target, and keeps 0.1 ns in
# hand.
set eco_fill_share          0.012

# Most rounds of bridging same-net gaps, since a bridge can leave a new gap
# beside it
set gap_bridge_rounds       4

# =============================================================================
# Routing
# =============================================================================

set antenna_diode    sg13g2_antennanp
set antenna_margin   10
set fill_cells       {sg13g2_fill_1 sg13g2_fill_2}
