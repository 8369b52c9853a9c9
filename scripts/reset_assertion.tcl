# -----------------------------------------------------------------------------
# reset_assertion.tcl : delay of rst_n's assertion to every register
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/annotation.tcl

# Assertion takes effect within this time at the slow corner
# (Event Builder Interface, section 11)
set assertion_limit 5.000

set design  $::env(TOP)
set report  $::env(ASSERTION_REPORT)

proc fail {message} {
  puts "reset_assertion: FAIL $message"
  exit 1
}

# =============================================================================
# Slow corner
# =============================================================================

set spef $::env(ASSERTION_SPEF)
set database $::env(BUILD)/final/$design.odb
foreach file [list $spef $database $::env(SDC_FUNC)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach library $::env(LIB_SLOW) {
  read_liberty $library
}
read_db $database
read_spef $spef
if {[catch {check_annotation reset_assertion $spef $design} message]} {
  fail $message
}

# =============================================================================
# Assertion alone
# =============================================================================

# Function mode's case analysis stands, so that the synchronizers' outputs
# feed the trees. The clocks are held low: the assertion needs no edge, and
# a clock-to-output arrival would hide it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
delete_clock [all_clocks]
set_case_analysis 0 [get_ports {clk bx_clk}]
create_clock -name assertion -period 100
set_input_delay 0 -clock assertion [get_ports rst_n]

# The timer passes through a register's clear arc only when told to.
set ::sta_preset_clear_arcs_enabled 1

proc falling_arrival {object} {
  set arrival [get_property $object arrival_max_fall]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

set block [ord::get_db_block]

# =============================================================================
# Clear pins and register outputs
# =============================================================================

# Every clear pin is reached from rst_n or tied off. A clear pin on any other
# net would leave its register running through the assertion.
set cleared {}
set tied 0
set unreached {}
foreach pin [get_pins -hierarchical */RESET_B] {
  set clear [falling_arrival $pin]
  set cell [get_cells -of_objects $pin]
  if {$clear ne ""} {
    set outputs {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set arrival [falling_arrival $output]
      if {$arrival eq ""} {
        fail "no falling arrival at [get_full_name $output] after its clear at $clear ns"
      }
      lappend outputs $arrival
    }
    lappend cleared [list [get_full_name $cell] $clear [tcl::mathfunc::max {*}$outputs]]
    continue
  }
  set net [[[$block findInst [get_full_name $cell]] findITerm RESET_B] getNet]
  set driver_master ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_master [[$iterm getInst] getMaster]
      }
    }
  }
  if {$driver_master ne "" && [string match "*tiehi*" [$driver_master getName]]} {
    incr tied
  } else {
    lappend unreached [get_full_name $pin]
  }
}
if {[llength $cleared] == 0} {
  fail "no clear pin reached from rst_n"
}

# =============================================================================
# Output ports
# =============================================================================

set ports {}
foreach port [all_outputs] {
  set arrival [falling_arrival $port]
  if {$arrival ne ""} {
    lappend ports [list [get_full_name $port] $arrival]
  }
}
foreach name {out_valid out_last} {
  if {[lsearch -index 0 $ports $name] < 0} {
    fail "$name does not fall on rst_n's assertion"
  }
}

# =============================================================================
# Report
# =============================================================================

set last_clear_name [lindex [lsort -real -decreasing -index 1 $cleared] 0 0]
set last_clear [lindex [lsort -real -decreasing -index 1 $cleared] 0 1]
set cleared [lsort -real -decreasing -index 2 $cleared]
set ports   [lsort -real -decreasing -index 1 $ports]
set late_registers {}
foreach entry $cleared {
  if {[lindex $entry 2] > $assertion_limit} {
    lappend late_registers $entry
  }
}
set late_ports {}
foreach entry $ports {
  if {[lindex $entry 1] > $assertion_limit} {
    lappend late_ports $entry
  }
}

set out [open $report w]
puts $out "Assertion of rst_n at the slow corner, function mode, parasitics $spef."
puts $out "Times in ns from the falling edge of rst_n, limit [format %.3f $assertion_limit]."
puts $out ""
puts $out [format "%-44s %8s %8s" "registers" "clear" "output"]
foreach entry [lrange $cleared 0 9] {
  lassign $entry name clear output
  puts $out [format "%-44s %8.3f %8.3f" $name $clear $output]
}
puts $out ""
puts $out [format "%-44s %8s" "output ports" "output"]
foreach entry [lrange $ports 0 4] {
  lassign $entry name output
  puts $out [format "%-44s %8.3f" $name $output]
}
puts $out ""
puts $out "Last clear pin [format %.3f $last_clear] ns ($last_clear_name)."
puts $out "[llength $cleared] registers cleared by rst_n, $tied clear pins tied high,\
  [llength $unreached] neither, [llength $ports] output ports falling."
close $out

set worst_register [lindex $cleared 0]
set worst_port [lindex $ports 0]
set summary "[llength $cleared] registers, last clear pin [format %.3f $last_clear] ns ($last_clear_name),\
  worst output [format %.3f [lindex $worst_register 2]] ns ([lindex $worst_register 0]),\
  worst port [format %.3f [lindex $worst_port 1]] ns ([lindex $worst_port 0])"
if {[llength $unreached]} {
  fail "[llength $unreached] clear pins neither reached from rst_n nor tied high (first [lindex $unreached 0])"
}
if {[llength $late_registers] || [llength $late_ports]} {
  fail "[llength $late_registers] registers and [llength $late_ports] output ports over\
    [format %.3f $assertion_limit] ns; $summary"
}
puts "reset_assertion: PASS $summary"
