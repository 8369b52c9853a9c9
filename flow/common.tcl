# -----------------------------------------------------------------------------
# common.tcl : libraries, settings and database hand-over
# -----------------------------------------------------------------------------

set design   $::env(TOP)
set build    $::env(BUILD)
set platform $::env(PLATFORM)

source [file dirname [info script]]/settings.tcl

# Libraries
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(MACRO_LEF)
  foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
  }
}

# Both corners, for the clock tree and the stages after it
proc read_corner_libraries {} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(MACRO_LEF)
  foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
  }
}

# Stage databases
proc stage_dir {stage} {
  return $::build/$stage
}

proc load_stage {stage {corners slow}} {
  if {$corners eq "slow"} {
    read_libraries
  } else {
    read_corner_libraries
  }
  read_db [stage_dir $stage]/$::design.odb
  with_output_to_variable ::sdc_messages {read_sdc $::env(SDC_FUNC)}
  puts -nonewline $::sdc_messages
  source $::platform/setRC.tcl
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  file mkdir $dir
  write_db      $dir/$::design.odb
  write_def     $dir/$::design.def
  write_verilog $dir/$::design.v
}
