# -----------------------------------------------------------------------------
# synth_report.tcl : cell counts and areas of the netlist
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $::env(NETLIST_FILE)
link_design $design

# Classes of cells
set counts [dict create macro 0 flop 0 gate 0 buffer 0 tie 0 logic 0]
set areas  [dict create macro 0.0 flop 0.0 gate 0.0 buffer 0.0 tie 0.0 logic 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set class macro
  } elseif {[regexp $flop_pattern $name]} {
    set class flop
  } elseif {$name eq $::env(CLOCK_GATE)} {
    set class gate
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    set class buffer
  } elseif {[regexp {^sg13g2_tie} $name]} {
    set class tie
  } else {
    set class logic
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}

# Area with every flop as its scan twin
set flops        [dict get $counts flop]
set stdcell_area [expr {[dict get $areas flop] + [dict get $areas gate] + [dict get $areas buffer] \
                        + [dict get $areas tie] + [dict get $areas logic]}]
set scan_area    [expr {$stdcell_area - [dict get $areas flop] + $flops * $scan_flop_area}]
set macro_area   [dict get $areas macro]
set cells        [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts macro]}]

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-34s %8s %14s" "Class" "Cells" "Area (um2)"]
foreach class {logic flop gate buffer tie macro} {
  puts $report [format "%-34s %8d %14.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts $report [format "%-34s %8d %14.1f" "standard cells" $cells $stdcell_area]
puts $report [format "%-34s %8d" "logic cells (no buffers, ties)" \
  [expr {$cells - [dict get $counts buffer] - [dict get $counts tie]}]]
puts $report [format "%-34s %8d %14.1f" "standard cells, flops as scan" $cells $scan_area]
close $report

# Figures for the floorplan
set figures [open $::env(AREA_FILE) w]
puts $figures "set measured_scan_area  [format %.1f $scan_area]"
puts $figures "set measured_macro_area [format %.1f $macro_area]"
puts $figures "set measured_flops      $flops"
close $figures
