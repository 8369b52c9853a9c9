# -----------------------------------------------------------------------------
# eco_patch_def.tcl : logic patch applied to a DEF, unplaced
# -----------------------------------------------------------------------------

package require json

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(DEF_IN)

set db    [ord::get_db]
set block [ord::get_db_block]

set handle [open $::env(PATCH_FILE)]
set patch  [json::json2dict [read $handle]]
close $handle

# Names in the database keep the DEF's escaped brackets.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco_patch_def: FAIL no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco_patch_def: FAIL no net $name"
  }
  return $net
}

proc attach {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_patch_def: FAIL no pin $pin on [$inst getName]"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
}

proc add_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_patch_def: FAIL no master $master_name"
  }
  return [odb::dbInst_create $::block $master [db_name $name]]
}

# Removals first, so that a cell can take over a net that a removed cell drove
foreach name [dict get $patch remove] {
  odb::dbInst_destroy [find_inst $name]
}

# New nets, then old cells moved off the nets that new logic takes over
foreach name [dict get $patch nets] {
  odb::dbNet_create $block [db_name $name]
}

foreach item [dict get $patch connect] {
  attach [find_inst [dict get $item inst]] [dict get $item pin] [dict get $item net]
}

# New cells and registers
foreach cell [dict get $patch cells] {
  set inst [add_inst [dict get $cell master] [dict get $cell name]]
  dict for {pin net} [dict get $cell pins] {
    attach $inst $pin $net
  }
}

foreach flop [dict get $patch flops] {
  set inst [add_inst [dict get $flop master] [dict get $flop name]]
  dict for {pin net} [dict get $flop pins] {
    attach $inst $pin $net
  }
  attach $inst CLK [dict get $flop clock]
  attach $inst RESET_B [dict get $flop reset]
}

# Nets left without a terminal
set empty 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
    incr empty
  }
}

puts "eco_patch_def: [llength [dict get $patch cells]] cells, [llength [dict get $patch flops]] registers,\
  [llength [dict get $patch connect]] rewired pins, [llength [dict get $patch remove]] removed, $empty empty nets dropped"
write_def $::env(DEF_OUT)
