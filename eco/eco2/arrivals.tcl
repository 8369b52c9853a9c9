# -----------------------------------------------------------------------------
# arrivals.tcl : fast-corner clock arrival of every register
# -----------------------------------------------------------------------------

# Early arrival of each register clock pin at the fast corner, where hold is
# judged, written as pin and arrival in ns
proc write_arrivals {path} {
  set file [open $path w]
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_arrival -scene fast -digits 6 $pin}
    if {![regexp {\([a-z_]+ \^\) r ([-0-9.]+):} $text -> early]} {
      if {![regexp {\([a-z_]+ v\) r [-0-9.:]+ f ([-0-9.]+):} $text -> early]} {
        continue
      }
    }
    puts $file "[get_full_name $pin] $early"
  }
  close $file
}

proc read_arrivals {path} {
  set arrivals [dict create]
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set arrivals [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $arrivals
}
