# -----------------------------------------------------------------------------
# synth.tcl : synthesis of evb at the slow corner
# -----------------------------------------------------------------------------

set top      $::env(TOP)
set out      $::env(SYNTH_DIR)
set threads  $::env(THREADS)

set_thread_count $threads

# Libraries
# The macro's Liberty comes last, since the first file sets the units.
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)

# Cells kept out of the netlist
# Every flop must be a Q-only reset flop with a scan twin of the same
# footprint, so the scan step can swap it one for one.
set_dont_use $::env(DONT_USE)

# Registers and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set parameters {}
if {$::env(FIFO_DEPTH) ne ""} {
  lappend parameters -parameter FIFO_DEPTH=$::env(FIFO_DEPTH)
}
read_rtl -top $top {*}$parameters $::env(RTL_FILES)
link_design $top

# Clock gates stay, including any that is always enabled
set gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_WRAPPER)"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

# Build
synthesize -stages $out/stages
write_netlist $out/$top.v

# Reports
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area      > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
