# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# -----------------------------------------------------------------------------

set block     [ord::get_db_block]
set scan_cell [[ord::get_db] findMaster $::env(SCAN_FLOP)]

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Flops by clock
# =============================================================================

# The clock of a flop is the port that its clock net comes from, through
# buffers and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# A reset synchronizer's first stage loads a constant 1 and stays off every
# chain, so that no chain ends on it.
set core_flops  {}
set bunch_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_cell} continue
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [string match "sg13g2_tiehi*" [driver_master $data]]} {
    lappend first_stages $inst
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq "bx_clk"} {
    lappend bunch_flops [list $inst {*}[centre $inst]]
  } elseif {$clock eq "clk"} {
    lappend core_flops [list $inst {*}[centre $inst] [[[$inst findITerm CLK] getNet] getName]]
  } else {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
}
puts "scan_stitch: [llength $core_flops] clk flops, [llength $bunch_flops] bx_clk flops,\
  [llength $first_stages] synchronizer first stages left off the chains"
if {[llength $first_stages] != 2} {
  error "scan_stitch: expected 2 synchronizer first stages, found [llength $first_stages]"
}
foreach inst $first_stages {
  set tie [[[$inst findITerm SCD] getNet] getName]
  [$inst findITerm SCE] disconnect
  [$inst findITerm SCE] connect [$block findNet $tie]
}

# =============================================================================
# Chain order
# =============================================================================

# The clk flops are cut into vertical stripes of equal count, chain 0 in the
# west. Each chain runs north up the west half of its stripe and back south
# down the east half, so that both ends lie near its pins on the south edge.
# Within each band of rows a chain takes the flops of one clock net, a gate's
# or the free clock's, one after the other, so that few shift paths cross
# between branches of the tree, whose skew they would need hold buffers for.
proc chain_order {items direction} {
  set band [expr {round($::scan_band * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed [lmap item $items {list [expr {[lindex $item 2] / $band}] [lindex $item 3] [lindex $item 2] [lindex $item 0]}]
  set keyed [lsort -integer $direction -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -integer $direction -index 0 $keyed]
  return [lmap entry $keyed {list [lindex $entry 3]}]
}

set core_chains [expr {$scan_chains - 1}]
set by_x  [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  set stripe [lrange $by_x $first $last]
  set half   [expr {[llength $stripe] / 2}]
  set north  [chain_order [lrange $stripe 0 [expr {$half - 1}]] -increasing]
  set south  [chain_order [lrange $stripe $half end] -decreasing]
  lappend chains [lmap item [concat $north $south] {lindex $item 0}]
}

# The bx_clk flops form the last chain on their own, west to east
lappend chains [lmap item [lsort -integer -index 1 $bunch_flops] {lindex $item 0}]

# =============================================================================
# Stitching
# =============================================================================

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set report [open [stage_dir $::env(STAGE)]/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    error "scan_stitch: chain $chain is empty"
  }

  # Chain input
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  foreach flop $flops {
    set iterm [$flop findITerm SCD]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $flop Q]
  }

  # Chain output replaces the constant that synthesis left on the port
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old  [$port getNet]
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $port disconnect
  $port connect $previous
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  puts $report [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Tie cells that no longer drive anything
foreach inst [$block getInsts] {
  if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
