# -----------------------------------------------------------------------------
# floorplan.tcl : die, keep-out, macro array and pins
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)

# =============================================================================
# Die and rows
# =============================================================================

# The core is notched around the keep-out, so that rows, rails and the core
# ring all stop at its edge. A notched core needs the die as a polygon too.
set core_right [expr {$core_margin_x + $core_width}]
set core_top   [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_margin_x $core_margin_y  $notch_x $core_margin_y \
                   $notch_x $notch_y  $core_right $notch_y \
                   $core_right $core_top  $core_margin_x $core_top]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# =============================================================================
# Macro array
# =============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set macros  [lsort -dictionary [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
if {[llength $macros] != 8} {
  error "floorplan: expected 8 macros, found [llength $macros]"
}
set master       [[$block findInst [lindex $macros 0]] getMaster]
set macro_width  [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# Columns from the east corridor westwards, strips from the core top down
set east_x [expr {$core_right - $macro_corridor - $macro_width}]
set west_x [expr {$east_x - $macro_column_gap - $macro_width}]
set strip_y [list [expr {$core_top - $macro_top_gap - $macro_height}]]
lappend strip_y [expr {[lindex $strip_y 0] - $macro_channel - $macro_height}]
lappend strip_y [expr {[lindex $strip_y 1] - $macro_pair_gap - $macro_height}]
lappend strip_y [expr {[lindex $strip_y 2] - $macro_channel - $macro_height}]

# Banks 0 to 3 face the upper channel and 4 to 7 the lower one. In each
# channel the bank mux runs west to east, so the lower bank numbers take the
# west column. Within a column the even bank is the R0 strip above the channel.
foreach name $macros {
  if {![regexp {([0-9]+)} $name -> bank]} {
    error "floorplan: no bank number in $name"
  }
  set channel [expr {$bank / 4}]
  set column  [expr {($bank % 4) / 2}]
  set lower   [expr {$bank % 2}]
  set x [expr {$column ? $east_x : $west_x}]
  set y [lindex $strip_y [expr {2 * $channel + $lower}]]
  set x [expr {$core_margin_x + round(($x - $core_margin_x) / $site_width) * $site_width}]
  set y [expr {$core_margin_y + round(($y - $core_margin_y) / $row_height) * $row_height}]
  set orient [expr {$lower ? "MX" : "R0"}]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d %-40s %-2s at (%.2f, %.2f)" $bank $name $orient $x $y]
}
set array_west   $west_x
set array_bottom [lindex $strip_y 3]

# Rows stop at the strips. Each strip row, with the column gap beside it, and
# the gap between the two pairs take no cells, since no pin faces them.
set halo     [expr {round($macro_halo * $dbu)}]
set array_x0 [expr {round([lindex [lsort -real [list $west_x $east_x]] 0] * $dbu) - $halo}]
set array_x1 [expr {round(($east_x + $macro_width) * $dbu) + $halo}]
foreach bottom $strip_y {
  odb::dbBlockage_create $block $array_x0 [expr {round($bottom * $dbu) - $halo}] \
    $array_x1 [expr {round(($bottom + $macro_height) * $dbu) + $halo}]
}
odb::dbBlockage_create $block $array_x0 [expr {round(([lindex $strip_y 2] + $macro_height) * $dbu)}] \
  $array_x1 [expr {round([lindex $strip_y 1] * $dbu)}]

# =============================================================================
# Keep-out
# =============================================================================

# Placement blockage over the corner, and a routing blockage on every layer
# of the die out to its edges, so that no cell, strap or wire enters it.
set keepout [list [expr {round($keepout_x * $dbu)}] 0 \
                  [expr {round($die_width * $dbu)}] [expr {round($keepout_y * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer {*}$keepout
}

# Half the column gap on either side, so no row is left between the columns,
# and half the gap between pairs above and below.
cut_rows -halo_width_x [expr {$macro_column_gap / 2}] -halo_width_y [expr {$macro_pair_gap / 2}]

# =============================================================================
# Pins
# =============================================================================

source [file dirname [info script]]/pins.tcl

# =============================================================================
# Figures
# =============================================================================

set report [open [stage_dir floorplan]/floorplan.rpt w]
puts $report [format "%-28s %10.2f x %8.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.2f x %8.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.2f x %8.2f um" "keep-out" [expr {$die_width - $keepout_x}] $keepout_y]
puts $report [format "%-28s %10.1f um2" "core less keep-out" $usable_area]
puts $report [format "%-28s %10.2f x %8.2f um" "core notch corner" $notch_x $notch_y]
puts $report [format "%-28s %10.1f um2" "cells, flops as scan" $measured_scan_area]
puts $report [format "%-28s %10.1f um2" "macros" $measured_macro_area]
puts $report [format "%-28s %10.1f %%" "starting utilization" [expr {100.0 * $start_util}]]
puts $report [format "%-28s %10d" "rows" [llength [$block getRows]]]
close $report

save_stage floorplan
