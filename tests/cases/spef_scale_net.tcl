# -----------------------------------------------------------------------------
# spef_scale_net.tcl : parasitics with one net's capacitance scaled
# -----------------------------------------------------------------------------

# Usage: tclsh spef_scale_net.tcl SPEF_IN SPEF_OUT NET FACTOR
#
# Copies a SPEF file with the total, ground and coupling capacitances in the
# *D_NET section of NET multiplied by FACTOR.

lassign $argv spef_in spef_out net factor

set input [open $spef_in]
file mkdir [file dirname $spef_out]
set output [open $spef_out.new w]

set index ""
set section ""
set scaled 0
set values 0
while {[gets $input line] >= 0} {
  if {$index eq "" && [regexp {^(\*\d+) (\S+)$} $line -> key name] && $name eq $net} {
    set index $key
  }
  if {$index ne "" && [regexp {^\*D_NET (\S+) (\S+)$} $line -> key total] && $key eq $index} {
    set line "*D_NET $key [expr {$total * $factor}]"
    set section conn
    incr scaled
  } elseif {$section ne "" && $line eq "*END"} {
    set section ""
  } elseif {$section ne "" && [string match "\\**" $line]} {
    set section [string tolower [string range [lindex $line 0] 1 end]]
  } elseif {$section eq "cap" && [llength $line] in {3 4}} {
    set line [lreplace $line end end [expr {[lindex $line end] * $factor}]]
    incr values
  }
  puts $output $line
}
close $input
close $output

if {$scaled != 1 || $values == 0} {
  file delete $spef_out.new
  error "spef_scale_net: $scaled sections of net $net with $values capacitances in $spef_in"
}
file rename -force $spef_out.new $spef_out
puts "spef_scale_net: $values capacitances of $net ($index) scaled by $factor in $spef_out"
