# -----------------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone SDC of one mode and corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/annotation.tcl

set mode        $::env(MODE)
set corner      $::env(CORNER)
set project_sdc $::env(PROJECT_SDC)
set database    $::env(DATABASE)
set output      $::env(SDC_OUT)

# =============================================================================
# Final layout at one corner
# =============================================================================

# One corner's libraries and parasitics only, as sign-off times each corner
# in a run of its own.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
set libraries $::env([dict get {slow LIB_SLOW typ LIB_TYP fast LIB_FAST} $corner])
foreach lib $libraries {
  read_liberty $lib
}
read_db $database

# The budgets are resolved on sign-off's own parasitics, so that the numbers
# reproduce the reference arrivals that sign-off timed the ports with.
set spef $::env(SPEF_DIR)/[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
if {![file exists $spef]} {
  error "handoff_sdc: no sign-off parasitics in $spef"
}
read_spef $spef

check_annotation handoff_sdc $spef $database

set ::clock_tree_built 1
read_sdc $project_sdc

# =============================================================================
# Reference arrivals
# =============================================================================

set sdc_file [open $project_sdc]
set lines [split [string trimright [read $sdc_file]] "\n"]
close $sdc_file

# Each budget variable of the SDC names a register nearest the mean clock
# arrival. Its early and late arrivals at this corner are what the port
# delays counted from.
set references [dict create]
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    continue
  }
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "handoff_sdc: at_mean_arrival $clock found no clock tree in $database"
  }
  set pin [lindex $words 3]
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]:\n$text"
  }
  dict set references $name [dict create clock $clock pin [get_full_name $pin] early $early late $late]
}

# =============================================================================
# Port delays as numbers
# =============================================================================

# Sign-off's timer resolves a reference pin with its late arrival for -max
# and its early arrival for -min, on inputs and outputs alike, and removes no
# common-path pessimism there. The numbers follow it, so that they give the
# ports the slacks that sign-off found, although for outputs a capture at the
# late arrival is the optimistic side of the derates.
proc resolve {command name rest} {
  set reference [dict get $::references $name]
  set kind [expr {[regexp {(^|\s)-max(\s|$)} $rest] ? "max" : ""}]
  if {[regexp {(^|\s)-min(\s|$)} $rest]} {
    set kind [expr {$kind eq "" ? "min" : "both"}]
  }
  if {$kind ni {max min} || [regexp {(^|\s)-(clock|reference_pin|clock_fall)(\s|$)} $rest]} {
    error "handoff_sdc: cannot resolve '$command \{*\}\$$name$rest', which needs exactly one of -max and -min"
  }
  set edge [dict get {max late min early} $kind]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]

  set words [list $command -clock [dict get $reference clock]]
  set done 0
  foreach word [regexp -all -inline {\S+} $rest] {
    if {!$done && [string is double -strict $word]} {
      set word [format %.3f [expr {$word + $sign * [dict get $reference $edge]}]]
      set done 1
    }
    lappend words $word
  }
  if {!$done} {
    error "handoff_sdc: no delay value in '$command \{*\}\$$name$rest'"
  }
  return [join $words " "]
}

# =============================================================================
# Hand-off SDC
# =============================================================================

# One file per mode and corner: the tree's insertion delay differs by about a
# nanosecond between the corners, and a chip's timer reads one SDC for each
# analysis view, so each view gets delays that already hold its own
# insertion delay and needs no latency of its own.
set corner_text [dict get {
  slow "slow corner, 1.08 V, 125 C"
  typ  "typical corner, 1.20 V, 25 C"
  fast "fast corner, 1.32 V, -40 C"
} $corner]
set mode_text [dict get {func "functional mode" shift "scan shift mode"} $mode]

# The project's banner gives way to the file's own
set close [lsearch -regexp [lrange $lines 1 4] {^# -{20,}$}]
if {[regexp {^# -{20,}$} [lindex $lines 0]] && $close >= 0} {
  set lines [lrange $lines [expr {$close + 2}] end]
}
while {[llength $lines] && [string trim [lindex $lines 0]] eq ""} {
  set lines [lrange $lines 1 end]
}

set body {}
foreach line $lines {
  # The sourced sign-off procedures and their comment give way to the arrivals
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    while {[llength $body] && [string match "#*" [string trim [lindex $body end]]]} {
      set body [lrange $body 0 end-1]
    }
    lappend body "# Port delays count from the clock edge at the block's clock pins, with the"
    lappend body "# clocks propagated through the block's own tree. Each delay holds the clock"
    lappend body "# arrival at this corner at the register nearest the mean of the tree:"
    dict for {name reference} $references {
      lappend body [format "#   %-7s %-46s early %.3f, late %.3f ns" [dict get $reference clock] \
        [dict get $reference pin] [dict get $reference early] [dict get $reference late]]
    }
    lappend body "# Every -max delay holds the late arrival and every -min delay the early one,"
    lappend body "# added to input delays and taken from output delays."
    lappend body "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
    continue
  }

  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)(.*)$} $line -> indent command name rest]} {
    if {![dict exists $references $name]} {
      error "handoff_sdc: \$$name in '$line' is no at_mean_arrival budget"
    }
    set line "$indent[resolve $command $name $rest]"
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}\$} $line]} {
    error "handoff_sdc: cannot resolve '$line' of $project_sdc"
  }
  lappend body $line
}

set sdc [open $output.new w]
puts $sdc "# [string repeat - 77]"
puts $sdc "# [file tail $output] : $mode_text, $corner_text"
puts $sdc "# [string repeat - 77]"
puts $sdc ""
puts $sdc "# Generated by flow/handoff_sdc.tcl from $project_sdc, on"
puts $sdc "#   database    $database"
puts $sdc "#   parasitics  $spef"
foreach lib $libraries {
  puts $sdc "#   library     [file tail $lib]"
}
puts $sdc "# Change the project's SDC and rebuild rather than edit this file."
puts $sdc ""
puts $sdc [join $body "\n"]
close $sdc
file rename -force $output.new $output

dict for {name reference} $references {
  puts "handoff_sdc: $mode $corner [dict get $reference clock] from [dict get $reference pin],\
    early [dict get $reference early], late [dict get $reference late] ns"
}
puts "handoff_sdc: wrote $output"
