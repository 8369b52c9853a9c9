# -----------------------------------------------------------------------------
# spef_drop_net.tcl : parasitics with one net's section taken out
# -----------------------------------------------------------------------------

# Usage: tclsh spef_drop_net.tcl SPEF_IN SPEF_OUT NET
#
# Copies a SPEF file without the *D_NET section of NET, whose driver then
# has loads but no parasitics.

lassign $argv spef_in spef_out net

set input [open $spef_in]
file mkdir [file dirname $spef_out]
set output [open $spef_out.new w]

set index ""
set dropping 0
set dropped 0
while {[gets $input line] >= 0} {
  if {$index eq "" && [regexp {^(\*\d+) (\S+)$} $line -> key name] && $name eq $net} {
    set index $key
  }
  if {$index ne "" && [string first "*D_NET $index " $line] == 0} {
    set dropping 1
    incr dropped
  }
  if {!$dropping} {
    puts $output $line
  } elseif {$line eq "*END"} {
    set dropping 0
  }
}
close $input
close $output

if {$dropped != 1} {
  file delete $spef_out.new
  error "spef_drop_net: $dropped sections of net $net in $spef_in, where one is needed"
}
file rename -force $spef_out.new $spef_out
puts "spef_drop_net: parasitics of $net ($index) taken out in $spef_out"
