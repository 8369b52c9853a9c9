# -----------------------------------------------------------------------------
# liberty_check.tcl : port timing of one corner, flat or from its view
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/annotation.tcl
source $::env(PORT_TIMING)

set corner    $::env(CORNER)
set role      $::env(CHECK_ROLE)
set netlist   $::env(NETLIST)
set check_sdc $::env(CHECK_SDC)
set table     $::env(TABLE)

set problems {}
foreach path [list $netlist $check_sdc] {
  if {![file exists $path]} {
    error "liberty_check: no file $path"
  }
}

# =============================================================================
# Ports of the block
# =============================================================================

# The port list comes from the final netlist in both roles, so that a port
# missing from the view shows up as a port that only flat timing sees.
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices "\\mmodule\\s+$design\\M" $text start]} {
  error "liberty_check: no module $design in $netlist"
}
set text [string range $text [lindex $start 0] [string first "endmodule" $text [lindex $start 0]]]
set declarations {}
set port_bits {}
foreach {line direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $text] {
  lappend declarations [list $direction $msb $lsb $name]
  if {$msb eq ""} {
    lappend port_bits $name
  } else {
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      lappend port_bits "$name\[$index\]"
    }
  }
}
unset text
if {![llength $declarations]} {
  error "liberty_check: no port declarations for $design in $netlist"
}

# =============================================================================
# Libraries, netlist and parasitics of one corner
# =============================================================================

# The kit's libraries are read in both roles, since the SDC names a driving
# cell of the standard cells. The view is read with its abstract, as the
# chip reads it.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env([dict get {slow LIB_SLOW typ LIB_TYP fast LIB_FAST} $corner]) {
  read_liberty $lib
}

if {$role eq "flat"} {
  set spef $::env(SPEF_DIR)/[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
  if {![file exists $spef]} {
    error "liberty_check: no sign-off parasitics in $spef"
  }
  set source_line "parasitics\t$spef"
  read_verilog $netlist
  link_design $design
  read_spef $spef

  check_annotation liberty_check $spef $netlist
} else {
  set view $::env(VIEW)
  set abstract $::env(ABSTRACT)
  foreach path [list $view $abstract] {
    if {![file exists $path]} {
      error "liberty_check: no hand-off view $path"
    }
  }
  read_lef $abstract
  set source_line "view\t$view"

  # Pins of the view's cell against the netlist's ports
  set file [open $view]
  set view_text [read $file]
  close $file
  if {![regexp -indices "\\mcell\\s*\\(\\s*\"?$design\"?\\s*\\)" $view_text cell_start]} {
    error "liberty_check: no cell $design in $view"
  }
  set view_pins {}
  foreach {match name} [regexp -all -inline {\mpin\s*\(\s*"?([^")]+)"?\s*\)} \
      [string range $view_text [lindex $cell_start 0] end]] {
    lappend view_pins $name
  }
  unset view_text
  foreach bit $port_bits {
    if {$bit ni $view_pins} {
      lappend problems "port $bit has no pin in the view"
    }
  }
  foreach pin $view_pins {
    if {$pin ni $port_bits} {
      lappend problems "view pin $pin is no port of the netlist"
    }
  }
  read_liberty $view

  # The view stands alone in a wrapper with the block's own port names, so
  # that the hand-off SDC applies unchanged.
  set wrapper [file rootname $table].v
  set names [lmap declaration $declarations {lindex $declaration 3}]
  set out [open $wrapper w]
  puts $out "module ${design}_view ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    if {$msb eq ""} {
      puts $out "  $direction $name;"
    } else {
      puts $out "  $direction \[$msb:$lsb\] $name;"
    }
  }
  set connections [lmap name $names {format ".%s(%s)" $name $name}]
  puts $out "  $design u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ${design}_view
}

source $check_sdc

# Checks that sign-off times besides setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# =============================================================================
# Port timing
# =============================================================================

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}

set out [open $table w]
puts $out "# role\t$role"
puts $out "# corner\t$corner"
puts $out "# netlist\t$netlist"
puts $out "# sdc\t$check_sdc"
puts $out "# $source_line"
foreach problem $problems {
  puts $out "# problem\t$problem"
}

# Arrival and required time at the port itself, so that the inputs of both
# runs compare although their paths end on different pins.
set ports [get_ports *]
set timed 0
foreach name [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
  if {[dict exists $clock_ports $name]} continue
  set port [get_ports $name]
  if {[llength $port] != 1} {
    error "liberty_check: port name $name matches [llength $port] ports"
  }
  foreach check {max min} {
    foreach quantity {arrival required slack} value [port_timing $port $check] {
      puts $out "$name\t${check}_$quantity\t$value"
    }
  }
  incr timed
}

# =============================================================================
# Clock pins
# =============================================================================

# Internal period limit, from the paths between registers in flat timing and
# from the view's minimum period check
if {$role eq "flat"} {
  foreach clock [dict values $clock_ports] {
    with_output_to_variable text {report_clock_min_period -clocks $clock}
    if {![regexp "(?:^|\n)$clock period_min = \\S+ fmax = (\[0-9.\]+)" $text -> fmax]} {
      error "liberty_check: unparsed period of $clock:\n$text"
    }
    dict set clock_values $clock min_period [format %.6f [expr {1000.0 / $fmax}]]
  }
} else {
  with_output_to_variable text {report_check_types -min_period -verbose -max_count 100 -digits 6}
  foreach {match pin limit} [regexp -all -inline {Pin: (\S+)\n\s+[0-9.]+\s+period\n\s+-([0-9.]+)\s+min period} $text] {
    foreach clock [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] clocks] {
      dict set clock_values [get_name $clock] min_period $limit
    }
  }
}

# A Liberty pulse-width check holds no common clock path, so the view is
# written without reconvergence credit. Flat timing gives up the credit here
# as well, since it would otherwise read about 0.1 ns more slack.
set sta_crpr_enabled 0
with_output_to_variable text {report_check_types -min_pulse_width -max_count 1000000 -digits 6}
set sta_crpr_enabled 1
set rows [regexp -all -inline -line {^(\S+) \((high|low)\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) } $text]
if {![llength $rows] || [llength $rows] / 4 != [regexp -all -line {\((high|low)\)} $text]} {
  error "liberty_check: unparsed pulse-width report:\n[string range $text 0 2000]"
}
foreach {match pin sense slack} $rows {
  set clocks [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] clocks]
  if {![llength $clocks]} {
    error "liberty_check: pulse-width check at $pin, which no clock reaches"
  }
  foreach clock $clocks {
    set key [list [get_name $clock] pulse_${sense}_slack]
    if {![dict exists $clock_values {*}$key] || $slack < [dict get $clock_values {*}$key]} {
      dict set clock_values {*}$key $slack
    }
  }
}

# Insertion delay at the registers without derates, since the view's tree
# arcs are written without them
unset_timing_derate
foreach clock [dict values $clock_ports] {
  if {$role eq "flat"} {
    with_output_to_variable text {report_clock_latency -clocks $clock -digits 6}
  } else {
    with_output_to_variable text {report_clock_latency -clocks $clock -include_internal_latency -digits 6}
  }
  foreach sense {rise fall} {
    if {![regexp "$sense -> $sense\n.*?\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency\n" $text -> early late]} {
      error "liberty_check: unparsed $sense latency of $clock:\n$text"
    }
    dict set clock_values $clock latency_min_$sense $early
    dict set clock_values $clock latency_max_$sense $late
  }
}

foreach name [lsort [dict keys $clock_ports]] {
  set clock [dict get $clock_ports $name]
  foreach quantity {min_period pulse_high_slack pulse_low_slack latency_min_rise latency_max_rise \
                    latency_min_fall latency_max_fall} {
    set value "none"
    if {[dict exists $clock_values $clock $quantity]} {
      set value [dict get $clock_values $clock $quantity]
    }
    puts $out "$name\t$quantity\t$value"
  }
}
close $out
puts "liberty_check: $role timing of $timed ports and [dict size $clock_ports] clock pins at $corner in $table"
