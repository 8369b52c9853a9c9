# -----------------------------------------------------------------------------
# clock_report.tcl : clock insertion delay, skew and SRAM lead by corner
# -----------------------------------------------------------------------------

# Insertion delay of a sink is the mean of its early and late arrival, so the
# 5 % derates do not count as skew. SRAM clock pins are early by design and
# are reported apart from the registers.
proc sink_arrivals {corner} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(([a-z_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      if {![regexp {\(([a-z_]+) v\) r [-0-9.:]+ f ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "clock_report: no arrival at [get_full_name $pin] ($corner)"
      }
    }
    set inst  [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set group [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
    dict lappend arrivals "$clock $group" [list [expr {($early + $late) / 2}] [get_full_name $pin]]
  }
  return $arrivals
}

proc sink_summary {entries} {
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  return [list [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $sorted]}]]
}

# Only clock-path transition limits of the SDC would need the tree's slews,
# and this report does not read them.
set sdc_text [read [set sdc_file [open $::env(SDC_FUNC)]]][close $sdc_file]
if {[regexp -- {set_max_transition[^\n]*-clock_path} $sdc_text]} {
  error "clock_report: the SDC sets a clock-path transition limit, which this report does not check"
}

set report_dir [stage_dir $::env(STAGE)]
set report [open $report_dir/clock.rpt w]
puts $report "Clock insertion delay at register and SRAM clock pins, propagated clocks,"
puts $report "functional mode. Skew is the spread of the register insertion delays."
puts $report "The SDC sets no clock-path transition limit."
if {[info exists ::clock_parasitics]} {
  puts $report "Wires: $::clock_parasitics."
}
puts $report ""
puts $report [format "%-7s %-6s %-9s %6s %8s %8s %8s %8s  %s" \
  clock corner sinks count "min" "mean" "max" "skew" "latest sink"]
foreach corner {slow fast} {
  set arrivals [sink_arrivals $corner]
  foreach clock {clk bx_clk} {
    lassign [sink_summary [dict get $arrivals "$clock register"]] count first last mean
    puts $report [format "%-7s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock $corner registers \
      $count [lindex $first 0] $mean [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] \
      [lindex $last 1]]
    if {[dict exists $arrivals "$clock sram"]} {
      set register_mean $mean
      lassign [sink_summary [dict get $arrivals "$clock sram"]] count first last mean
      puts $report [format "%-7s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f  lead %.3f to %.3f" $clock $corner \
        SRAMs $count [lindex $first 0] $mean [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] \
        [expr {$register_mean - [lindex $last 0]}] [expr {$register_mean - [lindex $first 0]}]]
    }
  }
}
puts $report ""
puts $report "Times in ns; the SRAM lead is the register mean less each SRAM's insertion delay."
close $report
