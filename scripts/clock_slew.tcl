# -----------------------------------------------------------------------------
# clock_slew.tcl : clock slew of the final layout, one corner and mode
# -----------------------------------------------------------------------------

# Aim of the clock tree at the slow corner
set clock_slew_aim  0.150

# Clock cells of the ECOs, by instance name
set eco_clock_cells {^(eco1_|eco2_|spare_gate)}

set design  $::env(TOP)
set corner  $::env(SLEW_CORNER)
set mode    $::env(SLEW_MODE)
set report  $::env(SLEW_REPORT)

proc fail {message} {
  puts "clock_slew: FAIL $message"
  exit 1
}

# =============================================================================
# Corner
# =============================================================================

# One corner is loaded per session, since with several corners loaded the
# views mix their delays.
switch -- $corner {
  slow    { set libraries $::env(LIB_SLOW); set corner_name slow_1p08V_125C }
  typ     { set libraries $::env(LIB_TYP);  set corner_name typ_1p20V_25C }
  default { fail "unknown corner '$corner'" }
}

if {![info exists ::env(SPEF_DIR)] || $::env(SPEF_DIR) eq ""} {
  fail "no parasitics named (SPEF_DIR)"
}
set spef $::env(SPEF_DIR)/$corner_name.spef
if {![file exists $spef]} {
  fail "no parasitics in $spef"
}
set database $::env(BUILD)/final/$design.odb
if {![file exists $database]} {
  fail "no database $database"
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef

# The SDC puts its port budgets on the built tree.
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# Every driver must take its wires from the sign-off parasitics.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation report"
}
if {$unannotated || $partial} {
  fail "$unannotated drivers without parasitics and $partial partly without, in $spef"
}

# =============================================================================
# Clock network
# =============================================================================

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc box_centre {box} {
  list [expr {[$box xCenter] / double($::micron)}] [expr {[$box yCenter] / double($::micron)}]
}

proc pin_location {pin} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  box_centre [[$inst findITerm [get_property [get_property $pin liberty_port] name]] getBBox]
}

proc port_location {port} {
  box_centre [[lindex [$port getBPins] 0] getBBox]
}

# The tree is walked from each clock source through buffers, inverters,
# clock gates and any cell whose output carries a clock. Gates and their
# buffers are walked even where the mode holds them off, so that every sink
# below them is counted.
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [get_nets -of_objects $source]
  }
}

set walked [dict create]
set pins {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net_name [get_full_name $net]
  if {[dict exists $walked $net_name]} continue
  dict set walked $net_name 1

  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver ne ""} {
    set driver_cell [get_cells -of_objects $driver]
    set driver_name [get_full_name $driver_cell]
    set driver_master [get_property $driver_cell ref_name]
    set driver_location [pin_location $driver]
  } elseif {[set port [$block findBTerm $net_name]] ne "NULL"} {
    set driver_name $net_name
    set driver_master port
    set driver_location [port_location $port]
  } else {
    fail "clock net $net_name has no driver"
  }

  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell eq ""} {
      fail "no timing view of $master ([get_full_name $cell])"
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set passes 0
    foreach output $outputs {
      if {[llength [get_property $output clocks]]} {
        set passes 1
      }
    }

    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      set class sram
    } elseif {[get_property $library_cell is_clock_gate]} {
      set class gate
      set passes 1
    } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set class tree
      set passes 1
    } elseif {$passes} {
      set class gate
    } elseif {[get_property $library_cell is_sequential]} {
      set class register
    } else {
      set class other
    }
    if {$passes} {
      foreach output $outputs {
        set load_net [get_nets -quiet -of_objects $output]
        if {$load_net ne ""} {
          lappend queue $load_net
        }
      }
    }

    lassign [pin_location $pin] x y
    lassign $driver_location driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      fail "unparsed slew '$rise' '$fall' at [get_full_name $pin]"
    }
    set clocked [expr {[llength [get_property $pin clocks]] > 0}]
    set eco [expr {[regexp $eco_clock_cells [get_full_name $cell]] || [regexp $eco_clock_cells $driver_name]}]
    lappend pins [list [expr {max($rise, $fall)}] $rise $fall [get_full_name $pin] $class $clocked $eco \
      $driver_name $driver_master $distance]
  }
}

# =============================================================================
# Worst slew by class
# =============================================================================

set class_titles {
  register "Register clock pins"
  gate     "Clock gate and mux inputs"
  sram     "SRAM clock pins"
  tree     "Tree buffer inputs"
  other    "Other clock loads"
  eco      "ECO clock cells and loads"
}

set groups [dict create]
set unclocked [dict create]
foreach entry [lsort -real -decreasing -index 0 $pins] {
  lassign $entry slew rise fall name class clocked eco
  if {!$clocked} {
    dict incr unclocked $class
    continue
  }
  dict lappend groups $class $entry
  if {$eco} {
    dict lappend groups eco $entry
  }
}
foreach class {register tree} {
  if {![dict exists $groups $class]} {
    fail "no clocked [string tolower [dict get $class_titles $class]] in $mode mode"
  }
}

# The aim binds every pin of the clock network, or with SLEW_PINS=eco only
# the pins on and below the ECOs' clock cells. The second holds an ECO to
# the aim on its own pins while release 1.1's tree stays as it was built.
set scope all
if {[info exists ::env(SLEW_PINS)] && $::env(SLEW_PINS) ne ""} {
  set scope $::env(SLEW_PINS)
}
switch -- $scope {
  all     { set bound [lsort -real -decreasing -index 0 [concat {*}[dict values [dict remove $groups eco]]]] }
  eco     { set bound [expr {[dict exists $groups eco] ? [dict get $groups eco] : {}}] }
  default { fail "unknown pin scope '$scope'" }
}
if {![llength $bound]} {
  fail "no clocked pin in the scope '$scope'"
}

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1000.0}]
}

proc pin_line {entry} {
  lassign $entry slew rise fall name - - - driver driver_master distance
  format "%7s %7s %7s  %-58s %-36s %5.0f um" [picoseconds $slew] [picoseconds $rise] [picoseconds $fall] \
    $name "$driver ($driver_master)" $distance
}

set file [open $report w]
puts $file "$mode mode, $corner corner ($corner_name), parasitics $spef"
puts $file "Slew in ps, the larger of rise and fall. The aim of [picoseconds $clock_slew_aim] ps binds at the slow corner."
puts $file "Distance is from the driver's pin, |dx| + |dy|."
puts $file ""
puts $file [format "  %-26s %6s %5s  %7s %7s %7s  %-58s %-36s %8s" \
  class pins over worst rise fall "worst pin" driver distance]
dict for {class title} $class_titles {
  if {![dict exists $groups $class]} {
    puts $file [format "  %-26s %6d" $title 0]
    continue
  }
  set entries [dict get $groups $class]
  set over 0
  foreach entry $entries {
    if {[lindex $entry 0] > $clock_slew_aim} {
      incr over
    }
  }
  puts $file [format "  %-26s %6d %5d  %s" $title [llength $entries] $over [pin_line [lindex $entries 0]]]
}
if {[dict size $unclocked]} {
  set counts [lmap {class count} $unclocked { string cat "$count [string tolower [dict get $class_titles $class]]" }]
  puts $file ""
  puts $file "  Reached by no clock in this mode, so not counted: [join $counts {, }]."
}

# Over the aim, by class
set over_aim {}
foreach entry $bound {
  if {[lindex $entry 0] > $clock_slew_aim} {
    lappend over_aim $entry
  }
}
if {[llength $over_aim]} {
  puts $file ""
  puts $file "  Pins over the aim of [picoseconds $clock_slew_aim] ps (pins: $scope), at most ten of each class:"
  dict for {class title} $class_titles {
    set entries [lsearch -all -inline -exact -index 4 $over_aim $class]
    if {$scope eq "eco"} {
      set entries [expr {$class eq "eco" ? $over_aim : {}}]
    }
    if {![llength $entries]} continue
    puts $file "    $title"
    foreach entry [lrange $entries 0 9] {
      puts $file "    [pin_line $entry]"
    }
    if {[llength $entries] > 10} {
      puts $file "    and [expr {[llength $entries] - 10}] more"
    }
  }
}

# =============================================================================
# Verdict
# =============================================================================

# The aim binds at the slow corner. The typical corner is reported beside it,
# and sign-off holds its own limit there.
lassign [lindex $bound 0] worst - - worst_pin - - - worst_driver
set summary "$mode $corner worst [picoseconds $worst] ps at $worst_pin driven by $worst_driver (pins: $scope)"
if {$corner eq "slow" && [llength $over_aim]} {
  set verdict "FAIL $summary, [llength $over_aim] pins over the aim of [picoseconds $clock_slew_aim] ps"
} else {
  set verdict "PASS $summary"
}
puts $file ""
puts $file "  clock_slew: $verdict"
puts $file ""
close $file
puts "clock_slew: $verdict"
if {[string match FAIL* $verdict]} {
  exit 1
}
