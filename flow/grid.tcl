# -----------------------------------------------------------------------------
# grid.tcl : power grid, core ring and macro straps
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage scan

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The ring follows the notched core, and the straps end at the ring, so
# neither enters the keep-out. TopMetal1 carries the block's supply pins.
# Metal1 and Metal5 both run east-west here, so the rails drop from the
# TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -starts_with GROUND \
  -pitch $strap_m5_pitch -offset $strap_m5_offset -spacing $strap_m5_spacing -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width \
  -pitch $strap_tm1_pitch -offset $strap_tm1_offset -extend_to_core_ring

# The rows of the corridor east of the array are too narrow for the regular
# pitch to be sure of a strap, so they get a pair of their own in the middle.
set block [ord::get_db_block]
set array_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set array_east [expr {max($array_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set corridor_west [expr {$array_east + $macro_column_gap / 2}]
set corridor_mid  [expr {($corridor_west + $core_margin_x + $core_width) / 2}]
set corridor_pair [expr {2 * $strap_tm1_width + $ring_spacing}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -spacing $ring_spacing \
  -pitch [expr {2 * $corridor_pair}] -offset [expr {$corridor_mid - $corridor_pair / 2 - $core_margin_x}] \
  -number_of_straps 1 -extend_to_core_ring
# Each rail reaches a TopMetal1 strap through a via stack whose pads on
# Metal2 to Metal4 are as wide as the strap, which took five vertical tracks
# of both vertical layers at every other rail along each strap. Two cuts a
# layer carry the rails' current, and leave most of those tracks free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# =============================================================================
# Macro grid
# =============================================================================

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross each
# strip and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(MACRO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage grid
