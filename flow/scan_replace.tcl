# -----------------------------------------------------------------------------
# scan_replace.tcl : swap every flop for its scan twin
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage floorplan

set block      [ord::get_db_block]
set scan_cell  [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_en    [$block findNet scan_en]

# Until the chains are stitched, every scan input is held low by one tie
# cell, and every scan enable joins the scan_en port.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie        [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net    [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L_LO] connect $tie_net

# Swap one for one, keeping name, place and connections
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $scan_cell || ![regexp $flop_pattern [$master getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_cell $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  [$twin findITerm SCD] connect $tie_net
  incr swapped
}
puts "scan_replace: $swapped flops swapped for $::env(SCAN_FLOP)"

save_stage scan
