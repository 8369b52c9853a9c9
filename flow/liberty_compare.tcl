# -----------------------------------------------------------------------------
# liberty_compare.tcl : timing view against flat timing, port by port
# -----------------------------------------------------------------------------

# Usage: tclsh liberty_compare.tcl FLAT_TABLE VIEW_TABLE REPORT

lassign $argv flat_file view_file report_file

# The view holds each port's arcs as tables over the clock pin's slew and the
# data pin's slew or load, with the block's wires and tree folded in. Its
# lookups interpolate between index points 20 to 60 ps of slew and 3 to 20 fF
# of load apart, and an input pin is a single capacitance where flat timing
# drives an RC net, which leaves a few picoseconds. Differences up to 25 ps
# pass, half the hold uncertainty, so that a view within it cannot hide a
# hold miss that the uncertainty would not cover. An arc of another corner or
# a moved table shifts a port by 100 ps and more.
set tolerance 0.025

proc read_table {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set inputs [dict create]
  set problems {}
  set values [dict create]
  foreach line $lines {
    set fields [split $line "\t"]
    if {$line eq ""} {
      continue
    } elseif {[string match "# problem*" $line]} {
      lappend problems [lindex $fields 1]
    } elseif {[string match "#*" $line]} {
      dict set inputs [string range [lindex $fields 0] 2 end] [lindex $fields 1]
    } elseif {[llength $fields] == 3} {
      dict set values [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
    } else {
      error "liberty_compare: unparsed line in $path: $line"
    }
  }
  if {![dict size $values]} {
    error "liberty_compare: no port timing in $path"
  }
  return [list $inputs $problems $values]
}

proc finite {value} {
  expr {[string is double -strict $value] && ![string match -nocase "*inf*" $value]}
}

proc ns {value} {
  if {[finite $value]} {
    return [format %.4f $value]
  }
  return $value
}

lassign [read_table $flat_file] flat_inputs flat_problems flat
lassign [read_table $view_file] view_inputs view_problems view

# =============================================================================
# Comparison
# =============================================================================

set problems [concat $flat_problems $view_problems]
foreach key {corner netlist sdc} {
  if {[dict get $flat_inputs $key] ne [dict get $view_inputs $key]} {
    lappend problems "the runs differ in $key"
  }
}
foreach name [dict keys $view] {
  if {![dict exists $flat $name]} {
    lappend problems "$name is timed from the view only"
  }
}

# Ports are grouped by bus, and each group keeps its largest difference of
# every quantity, with the port where it lies. Clock pins are listed alone.
set clock_quantities {min_period pulse_high_slack pulse_low_slack latency_min_rise latency_max_rise \
                      latency_min_fall latency_max_fall}
# rst_n is bounded by a delay that ignores clock latency, up to the clear
# pins of the synchronizers and the scan bypass, while the view holds it as a
# recovery arc that includes the synchronizers' latency. Its late required
# time and slack are listed apart, unjudged, and the chip checks that bound
# in flat timing.
set apart {rst_n {max_required max_slack}}
set apart_rows {}

set failures {}
set worst [dict create]
set ports [dict create]
set clock_rows {}
foreach name [lsort -dictionary [dict keys $flat]] {
  if {![dict exists $view $name]} {
    lappend problems "$name is timed flat only"
    continue
  }
  regsub {\[[0-9]+\]$} $name {} group
  dict for {quantity before} [dict get $flat $name] {
    if {![dict exists $view $name $quantity]} {
      lappend problems "$name has no $quantity in the view's table"
      continue
    }
    set after [dict get $view $name $quantity]
    if {[dict exists $apart $name] && $quantity in [dict get $apart $name]} {
      lappend apart_rows [list $name $quantity $before $after]
      continue
    }
    set difference "-"
    if {[finite $before] && [finite $after]} {
      set difference [format %+.4f [expr {$after - $before}]]
      if {abs($difference) > $tolerance} {
        lappend failures [list $name $quantity $before $after $difference]
      }
    } elseif {$before ne $after} {
      lappend failures [list $name $quantity $before $after "timed in one run only"]
    }
    if {$quantity in $clock_quantities} {
      lappend clock_rows [list $name $quantity $before $after $difference]
      continue
    }
    if {![dict exists $ports $group $name]} {
      dict set ports $group $name 1
    }
    if {$difference ne "-" && (![dict exists $worst $group $quantity]
        || abs($difference) > abs([lindex [dict get $worst $group $quantity] 0]))} {
      dict set worst $group $quantity [list $difference $name]
    }
  }
}

# =============================================================================
# Report
# =============================================================================

set report [open $report_file w]
puts $report "Port timing of the timing view against flat timing"
puts $report ""
puts $report "  corner      [dict get $flat_inputs corner]"
puts $report "  netlist     [dict get $flat_inputs netlist]"
puts $report "  parasitics  [dict get $flat_inputs parasitics]"
puts $report "  view        [dict get $view_inputs view]"
puts $report "  sdc         [dict get $flat_inputs sdc]"
puts $report ""
puts $report "Largest difference (view less flat) in each group of ports, in ns, for late"
puts $report "(max) and early (min) timing. Arrival and required time are taken at the"
puts $report "port. Every difference must lie within $tolerance ns."
puts $report ""
puts $report [format "%-10s %5s %-5s %9s %9s %9s  %s" group ports check arrival required slack "slack at"]
foreach group [lsort -dictionary [dict keys $ports]] {
  foreach check {max min} {
    set row [format "%-10s %5d %-5s" $group [dict size [dict get $ports $group]] $check]
    foreach quantity {arrival required slack} {
      set entry {- -}
      if {[dict exists $worst $group ${check}_$quantity]} {
        set entry [dict get $worst $group ${check}_$quantity]
      }
      append row [format " %9s" [lindex $entry 0]]
    }
    puts $report "$row  [lindex $entry 1]"
  }
}
puts $report ""
puts $report "Clock pins: the internal period limit, the pulse-width slack and the insertion"
puts $report "delay at the registers without derates, in ns."
puts $report ""
puts $report [format "%-8s %-18s %9s %9s %10s" clock quantity flat view difference]
foreach row $clock_rows {
  lassign $row name quantity before after difference
  puts $report [format "%-8s %-18s %9s %9s %10s" $name $quantity [ns $before] [ns $after] $difference]
}
puts $report ""
puts $report "Not judged: the latency-free bound on rst_n, which the view cannot hold."
puts $report ""
puts $report [format "%-8s %-18s %9s %9s" port quantity flat view]
foreach row $apart_rows {
  lassign $row name quantity before after
  puts $report [format "%-8s %-18s %9s %9s" $name $quantity [ns $before] [ns $after]]
}
if {[llength $apart_rows] != 2} {
  lappend problems "rst_n's late required time and slack are not both in the tables"
}
puts $report ""
foreach problem $problems {
  puts $report "FAIL $problem"
}
if {[llength $failures]} {
  puts $report [format "%-4s %-14s %-18s %10s %10s %11s" "" port quantity flat view difference]
  foreach failure [lrange $failures 0 59] {
    lassign $failure name quantity before after difference
    puts $report [format "%-4s %-14s %-18s %10s %10s %11s" FAIL $name $quantity [ns $before] [ns $after] $difference]
  }
  if {[llength $failures] > 60} {
    puts $report "and [expr {[llength $failures] - 60}] more"
  }
  puts $report ""
}
set verdict [expr {[llength $failures] || [llength $problems] ? "FAIL" : "PASS"}]
puts $report "liberty-check: $verdict [dict get $flat_inputs corner],\
  [llength $failures] quantities beyond $tolerance ns, [llength $problems] other faults"
close $report

set file [open $report_file]
puts -nonewline [read $file]
close $file
exit [expr {$verdict eq "PASS" ? 0 : 1}]
