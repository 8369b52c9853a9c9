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

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Every driver must take its wires from the sign-off parasitics. A driver
# without a net, or whose net has no load, has no wire to extract, so the
# open outputs of spare cells are passed over.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counts [dict create]
set listed [dict create unannotated {} partial {}]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line '$line' in the parasitic annotation report"
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]
    || [llength [dict get $listed unannotated]] != [dict get $counts unannotated]} {
  fail "no whole parasitic annotation report"
}

proc database_net {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL"} {
      fail "no pin $name in the database"
    }
    return [$iterm getNet]
  }
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    fail "unannotated driver $name not found"
  }
  return [$port getNet]
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT}} {
      return 1
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {OUTPUT INOUT}} {
      return 1
    }
  }
  return 0
}

set open_drivers 0
set unannotated {}
foreach name [dict get $listed unannotated] {
  set net [database_net $name]
  if {$net eq "NULL" || ![has_loads $net]} {
    incr open_drivers
  } else {
    lappend unannotated $name
  }
}
set partial [dict get $counts partial]
if {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] loaded drivers without parasitics (first [lindex $unannotated 0])\
    and $partial partly without, in $spef"
}

# =============================================================================
# Clock network
# =============================================================================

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

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1000.0}]
}

set clocked_pins [lsort -real -decreasing -index 0 [concat {*}[dict values [dict remove $groups eco]]]]

# The aim binds every pin of the clock network, or with SLEW_PINS=eco only
# the clock pins of registers, gates and SRAMs on and below the ECOs' clock
# cells. The second holds an ECO to the aim on its own clock pins while
# release 1.1's tree stays as it was built. The ECOs' buffer inputs are
# reported.
set scope all
if {[info exists ::env(SLEW_PINS)] && $::env(SLEW_PINS) ne ""} {
  set scope $::env(SLEW_PINS)
}
switch -- $scope {
  all     { set bound $clocked_pins }
  eco     {
    set bound {}
    if {[dict exists $groups eco]} {
      foreach entry [dict get $groups eco] {
        if {[lindex $entry 4] in {register gate sram}} {
          lappend bound $entry
        }
      }
    }
  }
  default { fail "unknown pin scope '$scope'" }
}
if {![llength $bound]} {
  fail "no clocked pin in the scope '$scope'"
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
if {$open_drivers} {
  puts $file "$open_drivers drivers have no parasitics because their pin has no net or no load."
}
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

close $file

# =============================================================================
# Comparison with an earlier layout
# =============================================================================

# Every clocked pin over the aim, whatever the scope, so that a later layout
# can be held to this one
set over_list [file rootname $report].tsv
set over_title "# $mode $corner_name, pins over the aim of [picoseconds $clock_slew_aim] ps"
set file [open $over_list w]
puts $file $over_title
puts $file "pin\tslew_ps"
foreach entry $clocked_pins {
  if {[lindex $entry 0] <= $clock_slew_aim} break
  puts $file "[lindex $entry 3]\t[format %.2f [expr {[lindex $entry 0] * 1000.0}]]"
}
close $file

# With SLEW_AGAINST, a pin outside the scope may be over the aim only where
# the earlier layout had it over the aim too, and at most 5 ps lower. A pin
# missing from the earlier list was either under the aim there or new.
set tolerance 5.0
set worse {}
if {[info exists ::env(SLEW_AGAINST)] && $::env(SLEW_AGAINST) ne ""} {
  set against $::env(SLEW_AGAINST)
  set against_name "the earlier layout"
  if {[info exists ::env(SLEW_AGAINST_NAME)] && $::env(SLEW_AGAINST_NAME) ne ""} {
    set against_name $::env(SLEW_AGAINST_NAME)
  }
  if {![file exists $against]} {
    fail "no list of pins over the aim in $against"
  }
  set channel [open $against]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne $over_title || [lindex $lines 1] ne "pin\tslew_ps"} {
    fail "$against does not start as a $mode $corner_name list of pins over the aim"
  }
  set earlier [dict create]
  foreach line [lrange $lines 2 end] {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      fail "unparsed line '$line' in $against"
    }
    dict set earlier {*}$fields
  }

  foreach entry $clocked_pins {
    lassign $entry slew - - name - - eco
    if {$slew <= $clock_slew_aim} break
    if {$scope eq "all" || $eco} continue
    set now [format %.2f [expr {$slew * 1000.0}]]
    set before [expr {[dict exists $earlier $name] ? [dict get $earlier $name] : ""}]
    if {$before eq "" || $before < $now - $tolerance} {
      lappend worse [list {*}$entry $before]
    }
  }

  set file [open $report a]
  puts $file ""
  puts $file "  Compared with $against_name ($against): [dict size $earlier] pins over the aim there."
  if {[llength $worse]} {
    puts $file "  Pins outside the scope over the aim and worse than $against_name by more than $tolerance ps,"
    puts $file "  or not over the aim there, at most fifty:"
    puts $file [format "    %7s %7s  %-58s %-36s %8s" now before pin driver distance]
    foreach entry [lrange $worse 0 49] {
      lassign $entry slew - - name - - - driver driver_master distance before
      set before [expr {$before eq "" ? "under" : [format %.1f $before]}]
      puts $file [format "    %7s %7s  %-58s %-36s %5.0f um" [picoseconds $slew] $before $name \
        "$driver ($driver_master)" $distance]
    }
    if {[llength $worse] > 50} {
      puts $file "    and [expr {[llength $worse] - 50}] more"
    }
  }
  close $file
}

# =============================================================================
# Verdict
# =============================================================================

# The aim binds at the slow corner. The typical corner is reported beside it,
# and sign-off holds its own limit there.
lassign [lindex $bound 0] worst - - worst_pin - - - worst_driver
set summary "$mode $corner worst [picoseconds $worst] ps at $worst_pin driven by $worst_driver (pins: $scope)"
set failures {}
if {[llength $over_aim]} {
  lappend failures "[llength $over_aim] pins over the aim of [picoseconds $clock_slew_aim] ps"
}
if {[llength $worse]} {
  lappend failures "[llength $worse] pins worse than $against_name"
}
if {$corner eq "slow" && [llength $failures]} {
  set verdict "FAIL $summary, [join $failures {, }]"
} elseif {[llength $worse]} {
  set verdict "PASS $summary, [llength $worse] pins worse than $against_name (reported only)"
} else {
  set verdict "PASS $summary"
}
set file [open $report a]
puts $file ""
puts $file "  clock_slew: $verdict"
puts $file ""
close $file
puts "clock_slew: $verdict"
if {[string match FAIL* $verdict]} {
  exit 1
}
