# -----------------------------------------------------------------------------
# reset_noise.tcl : coupling data of the nets ahead of clear pins
# -----------------------------------------------------------------------------

# The layout tool has no glitch analysis of routed wires, so this script
# only gathers what the check needs: every net ahead of a clear pin, its
# driver, its couplings by aggressor from the sign-off parasitics and from
# the tool's own extraction, and the fastest falling slew of each aggressor.
# scripts/reset_noise.py turns them into peak noise.

set corner    $::env(NOISE_CORNER)
set odb_file  $::env(NOISE_ODB)
set spef_file $::env(NOISE_SPEF)
set dump_file $::env(NOISE_DUMP)
set platform  $::env(PLATFORM)

foreach file [list $odb_file $spef_file] {
  if {![file readable $file]} {
    error "reset_noise: missing input $file"
  }
}

# =============================================================================
# Libraries and layout
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
set corner_libraries [dict create slow $::env(LIB_SLOW) typ $::env(LIB_TYP) fast $::env(LIB_FAST)]
foreach lib [dict get $corner_libraries $corner] {
  read_liberty $lib
}
read_db $odb_file
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# =============================================================================
# Nets ahead of clear pins
# =============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

# Every net with a clear pin among its loads, and from each of them the
# nets up through buffers to the first cell that is not a buffer, which
# takes in the reset tree from its leaves to the synchronizer.
set victims [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B" && ![$iterm isOutputSignal]} {
      dict set victims [$net getName] $net
      break
    }
  }
}
set front [dict values $victims]
while {[llength $front]} {
  set front [lassign $front net]
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
  set upper [[[$driver getInst] findITerm A] getNet]
  if {$upper ne "NULL" && ![dict exists $victims [$upper getName]]} {
    dict set victims [$upper getName] $upper
    lappend front $upper
  }
}
if {![dict size $victims]} {
  error "reset_noise: no net drives a clear pin"
}

# =============================================================================
# Couplings
# =============================================================================

proc couplings {source name} {
  with_output_to_variable text {report_net_couplings -digits 4 $name}
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)$} $line -> net total coupled unnamed]} {
      lappend lines [list H $name $source $total $coupled $unnamed]
    } elseif {[regexp {^  (\S+) ([0-9.]+)$} $line -> other value]} {
      lappend lines [list C $name $source $other $value]
    } elseif {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      lappend lines [list U $name $source $line]
    }
  }
  return $lines
}

set dump [open $dump_file w]
puts $dump [list R $corner $odb_file $spef_file]

# The tool's own extraction of the final layout, coupling by pairs of nets
set aggressors [dict create]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing -pairs
dict for {name net} $victims {
  foreach line [couplings tool $name] {
    puts $dump $line
    if {[lindex $line 0] eq "C"} {
      dict set aggressors [lindex $line 3] 1
    }
  }
}

# Sign-off parasitics of the corner for the couplings and for timing
read_spef -keep_capacitive_coupling $spef_file
dict for {name net} $victims {
  foreach line [couplings signoff $name] {
    puts $dump $line
    if {[lindex $line 0] eq "C"} {
      dict set aggressors [lindex $line 3] 1
    }
  }
}

# =============================================================================
# Victims
# =============================================================================

# Class, driver cell and pin, the net above a buffer, and the kinds of load
dict for {name net} $victims {
  set driver [driver_of $net]
  set upper  "-"
  if {$driver eq ""} {
    set cell "-"
    set pin  "-"
    if {[llength [$net getBTerms]]} {
      set cell port
      set pin  [[lindex [$net getBTerms] 0] getName]
    }
  } else {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set pin  "[$inst getName]/[[$driver getMTerm] getName]"
    if {[is_buffer $inst]} {
      set upper [[[$inst findITerm A] getNet] getName]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  }
  puts $dump [list V $name $cell $pin $upper [lsort -unique $loads]]
}

# =============================================================================
# Aggressor slews
# =============================================================================

# The fastest falling edge at the aggressor's driver, which pulls a held-high
# clear net down the most. Nets without a timed driver are marked.
dict for {name flag} $aggressors {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts $dump [list S $name none]
    continue
  }
  set slew ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set value [get_property $pin slew_min_fall]
    if {$value ne "" && ($slew eq "" || $value < $slew)} {
      set slew $value
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    set value [get_property $port slew_min_fall]
    if {$value ne "" && ($slew eq "" || $value < $slew)} {
      set slew $value
    }
  }
  puts $dump [list S $name [expr {$slew eq "" ? "none" : $slew}]]
}

puts $dump [list E [dict size $victims] [dict size $aggressors]]
close $dump
puts "reset_noise: $corner, [dict size $victims] nets ahead of clear pins, [dict size $aggressors] aggressors"
