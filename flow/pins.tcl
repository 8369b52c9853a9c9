# -----------------------------------------------------------------------------
# pins.tcl : pin order and positions on the four edges
# -----------------------------------------------------------------------------

# Pins are placed one by one on the track grid of their layer. Side pins are
# horizontal Metal3 stubs, top and bottom pins vertical Metal2 stubs.
proc put_pin {name layer x y} {
  if {$layer eq $::pin_layer_side} {
    set size {1.0 0.3}
  } else {
    set size {0.3 1.0}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# =============================================================================
# West: links in link order, link 0 northmost
# =============================================================================

# Each link takes its valid bit and then data bits 0 to 31, going south, with
# a few empty slots between links.
set west_names {}
for {set link 0} {$link < 8} {incr link} {
  if {$link > 0} {
    lappend west_names {*}[lrepeat $pin_link_gap ""]
  }
  lappend west_names "link_valid\[$link\]"
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend west_names "link_data\[[expr {32 * $link + $bit}]\]"
  }
}
set west_top    [expr {$core_top - $pin_edge_gap}]
set west_bottom [expr {$core_margin_y + $pin_edge_gap}]
set west_pitch  [expr {floor(($west_top - $west_bottom) / ([llength $west_names] - 1) / $track_y) * $track_y}]
set y [on_track $west_top $track_y]
foreach name $west_names {
  if {$name ne ""} {
    put_pin $name $pin_layer_side 0 $y
  }
  set y [expr {$y - $west_pitch}]
}

# =============================================================================
# East: serializer interface above the keep-out
# =============================================================================

# Centred on the east mouth of the lower channel, where the output buffer
# sits at the foot of the corridor, and kept clear of the keep-out.
set east_names [list out_ready out_valid out_last]
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend east_names "out_data\[$bit\]"
}
set lower_channel [expr {([lindex $strip_y 3] + $macro_height + [lindex $strip_y 2]) / 2.0}]
set east_span     [expr {([llength $east_names] - 1) * $pin_east_pitch}]
set east_bottom   [expr {max($lower_channel - $east_span / 2.0, $keepout_y + $pin_edge_gap)}]
set y [on_track [expr {$east_bottom + $east_span}] $track_y]
foreach name $east_names {
  put_pin $name $pin_layer_side $die_width $y
  set y [expr {$y - $pin_east_pitch}]
}

# =============================================================================
# North: clocks, reset and fast commands west of the macro array
# =============================================================================

set x [on_track [expr {$array_west - $pin_edge_gap}] $track_x]
foreach name {clk bx_clk rst_n fcmd[0] fcmd[1] fcmd[2] fcmd[3]} {
  put_pin $name $pin_layer_top $x $die_height
  set x [expr {$x - $pin_top_pitch}]
}

# =============================================================================
# South: scan ports west of the keep-out
# =============================================================================

# Chain k has its input and output side by side, chains in order from the
# west, and the two scan controls between chains 7 and 8.
set south_names {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $scan_chains / 2} {
    lappend south_names scan_en scan_mode
  }
  lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_west  [expr {$core_margin_x + $pin_edge_gap}]
set south_east  [expr {$keepout_x - $pin_edge_gap}]
set south_pitch [expr {floor(($south_east - $south_west) / ([llength $south_names] - 1) / $track_x) * $track_x}]
set x [on_track $south_west $track_x]
foreach name $south_names {
  put_pin $name $pin_layer_top $x 0
  set x [expr {$x + $south_pitch}]
}

# Every port must have a pin
foreach term [[ord::get_db_block] getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    error "pins: [$term getName] has no pin"
  }
}
