# -----------------------------------------------------------------------------
# buffer.tcl : design and timing repair of the changed nets
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../legalize.tcl

set ::clock_tree_built 1
load_stage trees both
set block [ord::get_db_block]

set new     {}
set changed {}
foreach step {spares trees} {
  foreach {list name} [list new_cells.txt new tree_cells.txt new touched_nets.txt changed] {
    set path [stage_dir $step]/$list
    if {![file exists $path]} continue
    set file [open $path]
    foreach item [split [string trim [read $file]] "\n"] {
      lappend $name $item
    }
    close $file
  }
}

# =============================================================================
# Repair limited to the change
# =============================================================================

# Every kept cell and every net that the change did not touch is held for
# the repair, so it can only buffer and size the new logic and the nets that
# join it. The new wires are estimated from placement.
# Fill gives way for the repair's own legalization too
remove_fillers
foreach name $new {
  set is_new($name) 1
}
foreach name $changed {
  set is_changed($name) 1
}
set held {}
foreach inst [$block getInsts] {
  if {[info exists is_new([$inst getName])] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [info exists is_changed([$net getName])] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

foreach object $held {
  $object setDoNotTouch 0
}

# =============================================================================
# New buffers and sizes
# =============================================================================

set added {}
set file [open [stage_dir buffer]/repair_cells.txt w]
set nets [open [stage_dir buffer]/touched_nets.txt w]
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} continue
  lappend added [$inst getName]
  puts $file [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      puts $nets [$net getName]
    }
  }
}
close $file
close $nets
puts "buffer: [llength $added] cells added by the repair"
legalize_new [concat $new $added]

set timing_title "Timing of the ECO before routing, slow and fast corners, placement estimates"
source [file dirname [info script]]/../../flow/timing.tcl

save_stage buffer
