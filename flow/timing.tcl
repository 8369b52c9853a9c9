# -----------------------------------------------------------------------------
# timing.tcl : placed timing at the slow corner, ideal clocks
# -----------------------------------------------------------------------------

set report_dir [stage_dir $::env(STAGE)]

# Unconstrained endpoints and checks of the constraints
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
with_output_to_variable setup_checks  {check_setup -verbose}
set unmatched [lsearch -all -inline -regexp [split $::sdc_messages "\n"] {WARNING|ERROR}]

# Worst paths by group, setup and hold
set report [open $report_dir/timing.rpt w]
if {![info exists timing_title]} {
  set timing_title "Placed timing, slow corner, ideal clocks"
}
puts $report "$timing_title, [file tail $::env(SDC_FUNC)]"
puts $report ""
puts $report [format "%-20s %10.3f ns" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-20s %10.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-20s %10.3f ns" "hold WNS"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report ""
puts $report "Checks of the constraints"
puts $report $setup_checks
puts $report $unconstrained
puts $report [join $unmatched "\n"]
close $report

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report_dir/timing.rpt
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing.rpt

# An endpoint without a constraint, or a constraint that matches nothing,
# stops the flow.
if {[string trim $unconstrained] ne "" || [llength $unmatched]} {
  puts $unconstrained
  puts [join $unmatched "\n"]
  error "timing: unconstrained endpoints or unmatched constraints"
}
