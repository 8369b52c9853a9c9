# -----------------------------------------------------------------------------
# logic.tcl : new and rewired logic of the ECO
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common.tcl

set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_START)

source $::env(ECO_PATCH)
set block [ord::get_db_block]

# Netlist names carry brackets that the database escapes
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "logic: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "logic: no cell $name"
  }
  return $inst
}

set touched {}

# =============================================================================
# Cells that the change replaces
# =============================================================================

foreach name $eco_remove {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend touched [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}

# =============================================================================
# New nets
# =============================================================================

foreach name $eco_nets {
  odb::dbNet_create $block [db_name $name]
}

# =============================================================================
# Rewired pins of kept cells
# =============================================================================

# A kept cell's output can move to a new net, so that new logic can drive
# the old one.
foreach connection $eco_connect {
  lassign $connection name pin net
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect [find_net $net]
  lappend touched [db_name $net]
}

# =============================================================================
# New cells
# =============================================================================

# New flip-flops are scan flops from the start, with the reset, clock and
# scan pins left for the tree step.
set scan_cell [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "logic: cell $name of $master not created"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
    lappend touched [db_name $net]
  }
  lappend added $inst
}

set flops {}
foreach flop $eco_flops {
  lassign $flop name master pins clock reset
  set inst [odb::dbInst_create $block $scan_cell [db_name $name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
    lappend touched [db_name $net]
  }
  lappend added $inst
  lappend flops [list [$inst getName] $clock $reset]
}

# Nets left without pins go with their wires
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# =============================================================================
# First places
# =============================================================================

# Each new cell starts at the mean of the kept pins that it joins, then of
# the new cells placed so far. Legal sites are found in the place step.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "logic: [$inst getName] joins no placed cell"
  }
}

# =============================================================================
# Records
# =============================================================================

set dir [stage_dir logic]
file mkdir $dir
set file [open $dir/touched_nets.txt w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
set file [open $dir/new_cells.txt w]
foreach inst $added {
  puts $file [$inst getName]
}
close $file
set file [open $dir/new_flops.txt w]
foreach flop $flops {
  puts $file $flop
}
close $file
puts [format "logic: %d cells removed, %d cells and %d flip-flops added, %d pins rewired" \
  [llength $eco_remove] [llength $eco_cells] [llength $eco_flops] [llength $eco_connect]]

save_stage logic
