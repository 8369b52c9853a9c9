# -----------------------------------------------------------------------------
# liberty_fault.tcl : timing view with one pin's arcs moved
# -----------------------------------------------------------------------------

# Usage: tclsh liberty_fault.tcl VIEW_IN VIEW_OUT PIN TIMING_TYPE SHIFT_NS
#
# Adds SHIFT_NS to every delay (cell_rise, cell_fall) or constraint
# (rise_constraint, fall_constraint) table of PIN's timing groups of
# TIMING_TYPE, such as rising_edge or setup_rising. VIEW_IN and VIEW_OUT may
# be the same file.

lassign $argv view_in view_out pin timing_type shift

set file [open $view_in]
set text [read $file]
close $file

# Closing brace of the group that opens at index start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "liberty_fault: unbalanced group at $start"
}

proc shift_values {table shift} {
  set result ""
  set last 0
  foreach {range} [regexp -all -inline -indices {values\s*\([^)]*\)} $table] {
    lassign $range first end
    append result [string range $table $last [expr {$first - 1}]]
    set values [string range $table $first $end]
    set moved ""
    set previous 0
    foreach number [regexp -all -inline -indices {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values] {
      lassign $number low high
      append moved [string range $values $previous [expr {$low - 1}]]
      append moved [format %.5f [expr {[string range $values $low $high] + $shift}]]
      set previous [expr {$high + 1}]
    }
    append result $moved [string range $values $previous end]
    set last [expr {$end + 1}]
  }
  append result [string range $table $last end]
  return $result
}

if {[regexp {^(setup|hold)_} $timing_type]} {
  set tables {rise_constraint fall_constraint}
} else {
  set tables {cell_rise cell_fall}
}

if {![regexp -indices "\\mpin\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $pin]\"?\\s*\\)" $text pin_start]} {
  error "liberty_fault: no pin $pin in $view_in"
}
set pin_first [lindex $pin_start 0]
set pin_last [group_end $text $pin_first]
set body [string range $text $pin_first $pin_last]

# Timing groups of the pin, moved from the last to the first so that the
# indices of those before stay valid
set groups {}
set index 0
while {[regexp -indices -start $index {\mtiming\s*\(\s*\)} $body found]} {
  set first [lindex $found 0]
  set last [group_end $body $first]
  lappend groups [list $first $last]
  set index [expr {$last + 1}]
}
set moved 0
foreach group [lreverse $groups] {
  lassign $group first last
  set timing [string range $body $first $last]
  if {![regexp "timing_type\\s*:\\s*\"?$timing_type\"?\\s*;" $timing]} continue
  set index 0
  set updated ""
  while {[regexp -indices -start $index "\\m([join $tables |])\\s*\\(\[^)\]*\\)" $timing found]} {
    set table_first [lindex $found 0]
    set table_last [group_end $timing $table_first]
    append updated [string range $timing $index [expr {$table_first - 1}]]
    append updated [shift_values [string range $timing $table_first $table_last] $shift]
    set index [expr {$table_last + 1}]
    incr moved
  }
  append updated [string range $timing $index end]
  set body [string replace $body $first $last $updated]
}
if {!$moved} {
  error "liberty_fault: pin $pin of $view_in has no $timing_type table"
}
set text [string replace $text $pin_first $pin_last $body]

file mkdir [file dirname $view_out]
set file [open $view_out w]
puts -nonewline $file $text
close $file
puts "liberty_fault: $moved $timing_type tables of $pin moved by $shift ns in $view_out"
