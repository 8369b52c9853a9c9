# -----------------------------------------------------------------------------
# series_buffers.tcl : repair buffers that only drive the next one beside them
# -----------------------------------------------------------------------------

# Repair leaves strings of two to four of its buffers in series, each the only
# load of the one before and within a few microns of it. All but the last of
# each string go, so that the last is driven by the string's source. Clock,
# hold, port and planned tree buffers are never taken.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set pattern {^(fanout|load_slew|max_cap|rebuffer|split)[0-9]+$}

proc series_next {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]
  if {[llength $loads] != 1} {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  if {![regexp $::pattern [$next getName]] || [[lindex $loads 0] getMTerm] ne [[$next getMaster] findMTerm A]} {
    return ""
  }
  lassign [$inst getLocation] x0 y0
  lassign [$next getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) > $::series_reach * $::dbu} {
    return ""
  }
  return $next
}

set removed {}
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
  if {[series_next $inst] ne ""} {
    lappend removed [$inst getName]
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "series_buffers: [llength $removed] repair buffers in series removed"
