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
  restore_via_resistance
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  file mkdir $dir
  write_db      $dir/$::design.odb
  write_def     $dir/$::design.def
  write_verilog $dir/$::design.v
}

# The platform's RC script sets every via to a tenth of the resistance that
# the technology LEF gives and sign-off extracts with. The LEF values are put
# back, so that estimates and extraction see the vias as sign-off does.
proc restore_via_resistance {} {
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  close $lef
}

# Extracted wires reach timing through a SPEF file, read for both corners
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
