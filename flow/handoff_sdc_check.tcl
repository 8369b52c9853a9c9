# -----------------------------------------------------------------------------
# handoff_sdc_check.tcl : port slacks of the final netlist under one SDC
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/annotation.tcl

set mode      $::env(MODE)
set corner    $::env(CORNER)
set netlist   $::env(NETLIST)
set check_sdc $::env(CHECK_SDC)
set role      $::env(CHECK_ROLE)
set slacks    $::env(SLACKS)

# =============================================================================
# Netlist, parasitics and constraints at one corner
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env([dict get {slow LIB_SLOW typ LIB_TYP fast LIB_FAST} $corner]) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set spef $::env(SPEF_DIR)/[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
if {![file exists $spef]} {
  error "handoff_sdc_check: no sign-off parasitics in $spef"
}
read_spef $spef

# The hand-off SDC must stand alone, so it gets neither the sign-off
# procedures that resolve the budgets nor the flag that the tree is built.
set sdc_file [open $check_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {$role eq "project"} {
  set ::clock_tree_built 1
} elseif {[regexp -line {^[^#]*(at_mean_arrival|mean_clock_arrival|sdc\.tcl|clock_tree_built|-reference_pin).*$} $sdc_text line]} {
  error "handoff_sdc_check: $check_sdc does not stand alone: $line"
}
source $check_sdc

# Sign-off propagates every clock of the project's SDC itself, times with
# these checks, and reads the parasitics again once the SDC has asked for
# arrivals. Both SDCs are timed alike here.
if {$role eq "project"} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

check_annotation handoff_sdc_check $spef $netlist

# =============================================================================
# Port slacks
# =============================================================================

# Every signal port, as a pin of the top instance. A port held by case
# analysis has no slack and is listed as constant.
set ports [dict create]
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[sta::pin_direction $pin] in {input output tristate bidirect}} {
    dict set ports [get_full_name $pin] $pin
  }
}
$pins finish

set out [open $slacks w]
puts $out "# mode\t$mode"
puts $out "# corner\t$corner"
puts $out "# netlist\t$netlist"
puts $out "# parasitics\t$spef"
puts $out "# sdc\t$check_sdc"
puts $out "# port\tsetup\thold"
foreach name [lsort -dictionary [dict keys $ports]] {
  set pin [dict get $ports $name]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    puts $out "$name\tconstant\tconstant"
  } else {
    puts $out "$name\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
  }
}
close $out
puts "handoff_sdc_check: $role slacks of [dict size $ports] ports in $slacks"
