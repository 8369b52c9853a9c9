# -----------------------------------------------------------------------------
# clock_report.tcl : clock latency, skew and SRAM lead by corner
# -----------------------------------------------------------------------------

set report_dir [stage_dir $::env(STAGE)]
set report [open $report_dir/clock.rpt w]
puts $report "Clock arrival at the register and SRAM clock pins, propagated clocks"
puts $report ""
puts $report [format "%-8s %-8s %10s %10s" "clock" "corner" "mean (ns)" "SRAM lead"]

foreach corner {slow fast} {
  foreach clock {clk bx_clk} {
    set mean [mean_clock_arrival $clock $corner]
    set lead ""
    if {$clock eq "clk"} {
      set arrivals {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins [$inst getName]/A_CLK]}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          lappend arrivals [expr {($early + $late) / 2}]
        }
      }
      if {[llength $arrivals]} {
        set lead [format "%.3f to %.3f" [expr {$mean - [tcl::mathfunc::max {*}$arrivals]}] \
          [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]]
      }
    }
    puts $report [format "%-8s %-8s %10.3f %s" $clock $corner $mean $lead]
  }
}
close $report

report_clock_latency -digits 3 >> $report_dir/clock.rpt
report_clock_skew -digits 3 >> $report_dir/clock.rpt
