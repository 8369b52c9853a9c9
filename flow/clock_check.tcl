# -----------------------------------------------------------------------------
# clock_check.tcl : clock report of a finished layout
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE) both

# Sign-off's own parasitics where its run has left them, else extraction
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $::env(SPEF_DIR)/$name.spef
    if {![file exists $spef]} {
      error "clock_check: no parasitics in $spef"
    }
    read_spef -corner $corner $spef
  }
  set ::clock_parasitics "sign-off parasitics from $::env(SPEF_DIR)"
} else {
  extract_for_timing [stage_dir $::env(STAGE)]/$design.spef
  set ::clock_parasitics "parasitics extracted by the flow"
}

source [file dirname [info script]]/clock_report.tcl
puts [read [set report_file [open [stage_dir $::env(STAGE)]/clock.rpt]]][close $report_file]
