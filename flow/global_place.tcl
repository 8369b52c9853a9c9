# -----------------------------------------------------------------------------
# global_place.tcl : global placement and scan stitching
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage grid

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Channel mouths
# The west mouth of each channel carries the bank inputs of four banks and
# the read bus, so the cells there are held to a lower density to leave
# room for those wires.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set array_west [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set depth      [expr {round($mouth_depth * $dbu)}]
foreach upper $macros {
  set top [$upper getBBox]
  if {[$upper getOrient] ne "R0" || [$top xMin] != $array_west} continue
  set floor ""
  foreach lower $macros {
    set box [$lower getBBox]
    if {[$lower getOrient] eq "MX" && [$box xMin] == $array_west && [$box yMax] <= [$top yMin]
        && ($floor eq "" || [$box yMax] > $floor)} {
      set floor [$box yMax]
    }
  }
  set mouth [odb::dbBlockage_create $block [expr {$array_west - $depth}] $floor \
    [expr {$array_west + $depth}] [$top yMin]]
  $mouth setMaxDensity [expr {100.0 * $mouth_density}]
}

# Placement
global_placement -density $place_density -routability_driven

# Chains by location
source [file dirname [info script]]/scan_stitch.tcl

save_stage gplace
