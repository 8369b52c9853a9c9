# -----------------------------------------------------------------------------
# annotation.tcl : parasitic annotation check of the loaded layout
# -----------------------------------------------------------------------------

# Every driver on a net must take its wires from the parasitics. The open
# outputs of spare cells have no net to extract and are passed over.
proc check_annotation {caller spef design} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set pattern {^Found (\d+) unannotated drivers\.\n((?:[ \t]+\S+\n)*)}
  append pattern {Found (\d+) partially unannotated drivers\.\n((?:[ \t]+\S+\n)*)\s*$}
  if {![regexp $pattern $annotation -> count drivers partial partly]
      || [llength [set drivers [regexp -all -inline {\S+} $drivers]]] != $count
      || [llength [regexp -all -inline {\S+} $partly]] != $partial} {
    error "$caller: unparsed parasitic annotation report:\n[string range $annotation 0 2000]"
  }
  set open_outputs 0
  set unannotated {}
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr open_outputs
    } else {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] || $partial} {
    error "$caller: $spef leaves [llength $unannotated] drivers of $design unannotated\
      ([join [lrange $unannotated 0 4] {, }]) and $partial partly"
  }
  puts "$caller: $open_outputs open outputs without parasitics passed over"
}
