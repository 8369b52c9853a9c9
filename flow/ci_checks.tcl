# -----------------------------------------------------------------------------
# ci_checks.tcl : constraints, macros and supplies of a placed stage
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
set sdc   $::env(CHECK_SDC)
read_libraries
read_db [stage_dir $stage]/$design.odb
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults {}

# =============================================================================
# Constraints
# =============================================================================

# Every command of the file must match something, so any warning while it is
# read counts as a fault.
with_output_to_variable messages {read_sdc $sdc}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend faults "constraint: $line"
  }
}

estimate_parasitics -placement
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
foreach line [split $unconstrained "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "unconstrained: [string trim $line]"
  }
}

# =============================================================================
# Macros
# =============================================================================

set die    [$block getDieArea]
set grid   [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro: $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "macro: $name is turned [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macro: [$first getName] overlaps [$second getName]"
    }
  }
}

# =============================================================================
# Keep-out
# =============================================================================

set keepout [list [expr {round($keepout_x * $dbu)}] 0 [$die xMax] [expr {round($keepout_y * $dbu)}]]
proc inside_keepout {xmin ymin xmax ymax} {
  lassign $::keepout kx0 ky0 kx1 ky1
  return [expr {$xmin < $kx1 && $kx0 < $xmax && $ymin < $ky1 && $ky0 < $ymax}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend faults "keep-out: [$inst getName] lies in it"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[inside_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend faults "keep-out: [$net getName] has a shape in it"
        break
      }
    }
  }
}

# =============================================================================
# Supplies
# =============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
# Cells are not yet legal after global placement, so the grid is judged on
# its own and with the fixed macros.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

# =============================================================================
# Verdict
# =============================================================================

puts "ci_checks: $stage with [file tail $sdc]"
foreach fault $faults {
  puts "ci_checks: $fault"
}
if {[llength $faults]} {
  puts "ci_checks: FAIL, [llength $faults] faults"
  exit 1
}
puts "ci_checks: PASS"
