# -----------------------------------------------------------------------------
# cell_report.tcl : placed cells by unit and by layout stage
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set stage      $::env(STAGE)
set report_dir $::env(CELL_REPORT_DIR)
set stages     {synth floorplan scan grid gplace place cts route eco final}
set adjacent   10.0

# =============================================================================
# Stage database
# =============================================================================

if {$stage ni $stages} {
  error "cell_report: unknown stage '$stage'"
}
if {$stage eq "synth"} {
  set database $build/synth/$design.v
} else {
  set database [stage_dir $stage]/$design.odb
}
if {![file exists $database]} {
  error "cell_report: stage $stage has no database ($database)"
}

read_libraries
if {$stage eq "synth"} {
  read_verilog $database
  link_design $design
} else {
  read_db $database
}
file mkdir $report_dir

# Names of the synthesized cells tell which cells layout added
set synthesized {}
if {$stage ne "synth"} {
  set inventory $report_dir/cells_synth.tsv
  if {![file exists $inventory]} {
    error "cell_report: no inventory of the synthesized netlist ($inventory)"
  }
  set file [open $inventory]
  foreach line [split [read $file] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      dict set synthesized [lindex [split $line "\t"] 0] 1
    }
  }
  close $file
}

# =============================================================================
# Classes of cells
# =============================================================================

# Every master of the kit in use must fall in one of these, and every cell
# that layout adds must carry a name that tells the step that added it.
proc master_class {master} {
  set name [$master getName]
  set type [$master getType]
  if {$name eq $::env(MACRO)} {
    return macro
  }
  if {$type eq "CORE_SPACER"} {
    return [expr {[regexp {^sg13g2_decap_[0-9]+$} $name] ? "decap" : "fill"}]
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {$name eq $::antenna_diode} {
    return antenna
  }
  if {[regexp $::flop_pattern $name]} {
    return flop
  }
  if {$name eq $::env(CLOCK_GATE)} {
    return gate
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} $name]} {
    return tie
  }
  if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[1-3]_1)$} $name]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $name]} {
    return inverter
  }
  if {[regexp {^sg13g2_(and[2-4]|or[2-4]|nand[2-4]b?|nor[2-4]b?|xor2|xnor2|a21oi?|a221oi|a22oi|o21ai|mux[24])_[0-9]+$} $name]} {
    return logic
  }
  return ""
}

set layout_names {
  {^spare_[0-9]+_[a-z]+_[0-9]+$}       spare      {logic inverter buffer flop tie antenna}
  {^spare_gate_([0-9]+|root)$}         spare_gate {gate}
  {^spare_gate_([0-9]+|root)_buf}      spare_gate {buffer}
  {^clkbuf_}                           clock      {buffer inverter}
  {^bunch_delay_[0-9]+$}               clock      {buffer}
  {^sram_clock_buffer_[0-9]+$}         sram_clock {buffer}
  {^reset_tree_}                       reset_tree {buffer inverter}
  {^scan_tree_}                        scan_tree  {buffer}
  {^(input|output)[0-9]+$}             port       {buffer}
  {^(fanout|load_slew|max_cap|wire)[0-9]+$} repair {buffer inverter}
  {^rebuffer[0-9]+$}                   rebuffer   {buffer inverter}
  {^remap[0-9]+$}                      remap      {logic inverter buffer}
  {^hold[0-9]+$}                       hold       {buffer}
  {^eco[0-9]+_clock_}                  clock      {buffer}
  {^eco[0-9]+_g[0-9]+$}                eco        {logic inverter buffer}
  {.}                                  eco        {flop}
}

proc instance_kind {name class} {
  if {$class in {fill decap tap}} {
    return $class
  }
  if {$::stage eq "synth" || [dict exists $::synthesized $name]} {
    switch -- $class {
      logic - inverter { return syn_logic }
      buffer           { return syn_buffer }
      tie              { return syn_tie }
      flop - gate - macro { return $class }
    }
    return ""
  }
  foreach {pattern kind classes} $::layout_names {
    if {[regexp $pattern $name] && $class in $classes} {
      return $kind
    }
  }
  if {$class eq "antenna"} {
    return antenna
  }
  if {$class eq "tie"} {
    return [expr {$name eq "scan_tie_low" ? "scan_tie" : "tie"}]
  }
  return ""
}

# =============================================================================
# Netlist
# =============================================================================

proc accumulate {table key value} {
  upvar $table entries
  if {[dict exists $entries $key]} {
    set value [expr {[dict get $entries $key] + $value}]
  }
  dict set entries $key $value
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells {}
set unclassed {}
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists master_class_of($master_name)]} {
    set master_class_of($master_name) [master_class $master]
    set master_area($master_name) [expr {[ord::dbu_to_microns [$master getWidth]] \
                                         * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set class $master_class_of($master_name)
  set name  [$inst getName]
  set kind  [instance_kind $name $class]
  if {$kind eq ""} {
    lappend unclassed "$name ($master_name)"
    continue
  }
  if {$kind in {fill decap tap}} {
    accumulate physical "$kind count" 1
    accumulate physical "$kind area" $master_area($master_name)
    continue
  }
  lappend cells $name
  set cell_master($name) $master_name
  set cell_class($name)  $class
  set cell_kind($name)   $kind
  set box [$inst getBBox]
  set cell_x($name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cell_y($name) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set inputs($name)  {}
  set outputs($name) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set net_name [$net getName]
    if {[$iterm isOutputSignal]} {
      lappend outputs($name) $pin $net_name
      set driver($net_name) $name
    } elseif {[$iterm isInputSignal]} {
      lappend inputs($name) $pin $net_name
      lappend loads($net_name) $name $pin
    }
  }
}
if {[llength $unclassed]} {
  error "cell_report: stage $stage has [llength $unclassed] cells in no class,\
    such as [join [lrange $unclassed 0 4] {, }]"
}

foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL"} continue
  if {[$term getIoType] eq "INPUT"} {
    set driver([$net getName]) "port:[$term getName]"
  } else {
    lappend port_loads([$net getName]) [$term getName]
  }
}

proc net_loads {net} {
  if {[info exists ::loads($net)]} {
    return $::loads($net)
  }
  return {}
}

proc net_driver {net} {
  if {[info exists ::driver($net)]} {
    return $::driver($net)
  }
  return ""
}

proc output_net {name} {
  return [lindex $::outputs($name) 1]
}

proc input_net {name} {
  return [lindex $::inputs($name) 1]
}

proc distance {first second} {
  return [expr {abs($::cell_x($first) - $::cell_x($second)) + abs($::cell_y($first) - $::cell_y($second))}]
}

# =============================================================================
# Reset and scan enable trees
# =============================================================================

# Repair buffers whose tree starts at the scan_en port, or ends on reset pins
# alone, belong to those trees rather than to the data nets.
set tree_kinds {repair rebuffer reset scan_tree}

proc tree_cell {name} {
  return [expr {[info exists ::cell_kind($name)] && $::cell_kind($name) in $::tree_kinds}]
}

proc tree_of {root} {
  set members {}
  set sinks {}
  set front [list $root 0]
  set depth 0
  while {[llength $front]} {
    set next {}
    foreach {net level} $front {
      set depth [expr {max($depth, $level)}]
      foreach {load pin} [net_loads $net] {
        if {[tree_cell $load]} {
          lappend members $load
          lappend next [output_net $load] [expr {$level + 1}]
        } else {
          lappend sinks $load $pin
        }
      }
      if {[info exists ::port_loads($net)]} {
        foreach port $::port_loads($net) {
          lappend sinks port $port
        }
      }
    }
    set front $next
  }
  return [list $members $sinks $depth]
}

set tree_roots {}
foreach name $cells {
  if {![tree_cell $name]} continue
  set net [input_net $name]
  while {[tree_cell [net_driver $net]]} {
    set net [input_net [net_driver $net]]
  }
  dict set tree_roots $net 1
}

set reset_roots {}
set scan_root ""
foreach root [dict keys $tree_roots] {
  lassign [tree_of $root] members sinks
  set pins [lsort -unique [lmap {load pin} $sinks {set pin}]]
  if {[net_driver $root] eq "port:scan_en"} {
    set scan_root $root
    foreach name $members {
      set cell_kind($name) scan_tree
    }
  } elseif {$pins eq "RESET_B"} {
    lappend reset_roots $root
    foreach name $members {
      set cell_kind($name) reset
    }
  }
}

# =============================================================================
# Units
# =============================================================================

set units {decoder fifo allocator occupancy table queues lane crossbar write read clock reset scan spares}
set unit_rules {
  {^u_(decoder|config|fast_cmd|event_count)[.\[]}     decoder
  {^u_fifo[.\[]}                                      fifo
  {^u_write\.u_allocator\.u_occupancy\.}              occupancy
  {^u_write\.u_allocator\.u_table\.}                  table
  {^u_write\.u_allocator\.g_head\[[0-9]+\]\.u_head\.} queues
  {^u_write\.g_lane\[[0-9]+\]\.u_lane\.u_queue\.}     queues
  {^u_write\.u_allocator\.}                           allocator
  {^u_write\.g_lane\[[0-9]+\]\.u_lane\.}              lane
  {^u_write\.u_crossbar\.}                            crossbar
  {^u_write\.}                                        write
  {^u_(bank|readout|reset_core|reset_bx)[.\[]}        read
}
set port_units {{^out_} read {^scan_out} scan}
set network_kinds {clock clock sram_clock clock reset reset reset_tree reset scan_tree scan scan_tie scan
                   spare spares spare_gate spares}
set bit 1
foreach unit $units {
  set unit_bit($unit) [expr {$unit in {clock reset scan spares} ? 0 : $bit}]
  set bit [expr {$bit << 1}]
}
set attributed [dict create]

# Synthesis keeps the hierarchical names of registers, clock gates and
# macros, and layout names tie cells after their loads.
foreach name $cells {
  set plain [string map {\\ {}} $name]
  if {[dict exists $network_kinds $cell_kind($name)]} {
    set unit_of($name) [dict get $network_kinds $cell_kind($name)]
    dict incr attributed network
    continue
  }
  if {![string match u_* $plain]} continue
  foreach {pattern unit} $unit_rules {
    if {[regexp $pattern $plain]} {
      set unit_of($name) $unit
      dict incr attributed name
      break
    }
  }
  if {![info exists unit_of($name)]} {
    error "cell_report: $name names no unit"
  }
}

# Tree buffers whose loads are all spare cells belong to the pool, so that
# its row holds the whole cost of the spares.
set tree_buffers [lmap name $cells {
  if {![info exists unit_of($name)] || $unit_of($name) ni {clock reset scan}} continue
  set name
}]
set pool_grew 1
while {$pool_grew} {
  set pool_grew 0
  foreach name $tree_buffers {
    set net [output_net $name]
    set sinks [net_loads $net]
    if {$unit_of($name) eq "spares" || ![llength $sinks] || [info exists port_loads($net)]} continue
    if {0 ni [lmap {load pin} $sinks {expr {[info exists unit_of($load)] && $unit_of($load) eq "spares"}}]} {
      set unit_of($name) spares
      set pool_grew 1
    }
  }
}

# The other cells lost their hierarchy in synthesis. A cell whose inputs all
# come from registers of one unit belongs to it, which keeps the FIFO read
# ports and the other combinational outputs with their own units.
proc stops_fanin {name} {
  return [expr {[info exists ::unit_of($name)] || $::cell_class($name) in {flop gate macro tie}}]
}

proc fanin_mask {start} {
  set stack [list $start]
  while {[llength $stack]} {
    set name [lindex $stack end]
    if {[info exists ::fanin($name)]} {
      set stack [lreplace $stack end end]
      continue
    }
    set ::visiting($name) 1
    set mask 0
    set pending {}
    foreach {pin net} $::inputs($name) {
      set source [net_driver $net]
      if {$source eq "" || [string match port:* $source]} continue
      if {[info exists ::unit_of($source)]} {
        set mask [expr {$mask | $::unit_bit($::unit_of($source))}]
      } elseif {[stops_fanin $source]} {
        continue
      } elseif {[info exists ::fanin($source)]} {
        set mask [expr {$mask | $::fanin($source)}]
      } elseif {![info exists ::visiting($source)]} {
        lappend pending $source
      }
    }
    if {[llength $pending]} {
      lappend stack {*}$pending
      continue
    }
    set ::fanin($name) $mask
    unset ::visiting($name)
    set stack [lreplace $stack end end]
  }
  return $::fanin($start)
}

# The crossbar's data and address select is combinational and feeds the bank
# input registers, so the cone behind those registers is the crossbar's,
# except for the read choice of the slice, which the readout's request feeds.
set cone [dict create]
set front {}
foreach name $cells {
  if {[regexp {^u_bank\[[0-9]+\]\.u_slice\.access_(data|row|write)} [string map {\\ {}} $name]]} {
    lappend front [dict get $inputs($name) D]
  }
}
while {[llength $front]} {
  set front [lassign $front net]
  set source [net_driver $net]
  if {$source eq "" || [string match port:* $source] || [dict exists $cone $source] || [stops_fanin $source]} continue
  dict set cone $source 1
  foreach {pin input} $inputs($source) {
    lappend front $input
  }
}

set single {}
foreach name $cells {
  if {[info exists unit_of($name)] || [stops_fanin $name] || $cell_class($name) eq "antenna"} continue
  set mask [fanin_mask $name]
  if {[dict exists $cone $name] && !($mask & $unit_bit(read))} {
    lappend single $name crossbar
    dict incr attributed "crossbar select"
    continue
  }
  foreach unit $units {
    if {$unit_bit($unit) && $mask == $unit_bit($unit)} {
      lappend single $name $unit
      dict incr attributed fanin
    }
  }
}
foreach {name unit} $single {
  set unit_of($name) $unit
}

# What is left goes to the nearest unit among the cells that it feeds: data
# pins first, then the clock, reset and scan pins of the registers.
set network_pins {CLK clock A_CLK clock RESET_B reset SCE scan SCD scan}
foreach pass {data network} {
  set front {}
  foreach name $cells {
    if {![info exists unit_of($name)]} continue
    foreach {pin net} $inputs($name) {
      if {$pass eq "data" && ![dict exists $network_pins $pin] && $unit_of($name) ni {clock reset scan}} {
        lappend front $net $unit_of($name)
      } elseif {$pass eq "network" && [dict exists $network_pins $pin]} {
        lappend front $net [dict get $network_pins $pin]
      }
    }
  }
  foreach {net ports} [array get port_loads] {
    foreach port $ports {
      foreach {pattern unit} $port_units {
        if {[regexp $pattern $port] && ($pass eq "data") == ($unit ni {clock reset scan})} {
          lappend front $net $unit
        }
      }
    }
  }
  while {[llength $front]} {
    set claimed [dict create]
    foreach {net unit} $front {
      set source [net_driver $net]
      if {$source eq "" || [string match port:* $source] || [info exists unit_of($source)]
          || $cell_class($source) in {flop gate macro} || [dict exists $claimed $source]} continue
      dict set claimed $source $unit
    }
    set front {}
    dict for {name unit} $claimed {
      set unit_of($name) $unit
      dict incr attributed "fanout ($pass)"
      foreach {pin net} $inputs($name) {
        lappend front $net $unit
      }
    }
  }
}

# An antenna diode goes with the cell that drives its net, or with the other
# loads of a net that a port drives.
foreach name $cells {
  if {$cell_class($name) ne "antenna" || [info exists unit_of($name)]} continue
  set net [input_net $name]
  set source [net_driver $net]
  if {[info exists unit_of($source)]} {
    set unit_of($name) $unit_of($source)
  } else {
    foreach {load pin} [net_loads $net] {
      if {[info exists unit_of($load)]} {
        set unit_of($name) $unit_of($load)
        break
      }
    }
  }
  if {[info exists unit_of($name)]} {
    dict incr attributed antenna
  }
}

set orphans {}
foreach name $cells {
  if {![info exists unit_of($name)]} {
    lappend orphans $name
  }
}
if {[llength $orphans]} {
  error "cell_report: stage $stage has [llength $orphans] cells that reach no unit,\
    such as [join [lrange $orphans 0 4] {, }]"
}
puts "cell_report: $stage units by [join [lmap {how count} $attributed {format {%s %d} $how $count}] {, }]"

# =============================================================================
# Inventory of the stage
# =============================================================================

set file [open $report_dir/cells_$stage.tsv w]
puts $file "# $stage $database [file mtime $database]"
foreach name $cells {
  puts $file [join [list $name $cell_master($name) [format %.4f $master_area($cell_master($name))] \
                     $cell_kind($name) $unit_of($name)] "\t"]
}
dict for {key value} $physical {
  if {[lindex $key 1] eq "count"} {
    set kind [lindex $key 0]
    puts $file [join [list "#physical" $kind $value [format %.4f [dict get $physical "$kind area"]]] "\t"]
  }
}
close $file
puts "cell_report: $stage, [llength $cells] cells"

if {$stage ne "final"} {
  exit
}

# =============================================================================
# Inventories of every stage
# =============================================================================

# The final layout is read from memory, the earlier stages from the
# inventories that their own runs wrote. Each inventory must stem from the
# database that stands in the build now.
foreach earlier [lrange $stages 0 end-1] {
  set inventory $report_dir/cells_$earlier.tsv
  set origin [expr {$earlier eq "synth" ? "$build/synth/$design.v" : "[stage_dir $earlier]/$design.odb"}]
  if {![file exists $inventory] || ![file exists $origin]} {
    error "cell_report: no inventory of stage $earlier ($inventory)"
  }
  set file [open $inventory]
  set lines [split [read $file] "\n"]
  close $file
  if {[lindex $lines 0] ne "# $earlier $origin [file mtime $origin]"} {
    error "cell_report: $inventory does not stem from $origin as it stands"
  }
  set content($earlier) [dict create]
  set physical_of($earlier) [dict create]
  foreach line $lines {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "#physical"} {
      dict set physical_of($earlier) [lindex $fields 1] [lrange $fields 2 3]
    } elseif {$line ne "" && [string index $line 0] ne "#"} {
      dict set content($earlier) [lindex $fields 0] [lrange $fields 1 4]
    }
  }
}
set content(final) [dict create]
foreach name $cells {
  dict set content(final) $name [list $cell_master($name) $master_area($cell_master($name)) \
                                      $cell_kind($name) $unit_of($name)]
}
set physical_of(final) [dict create]
foreach kind {fill decap tap} {
  if {[dict exists $physical "$kind count"]} {
    dict set physical_of(final) $kind [list [dict get $physical "$kind count"] [dict get $physical "$kind area"]]
  }
}

# =============================================================================
# Cells by unit
# =============================================================================

set unit_titles {
  decoder   "Decoder, configuration, fast command"
  fifo      "De-randomizing FIFO"
  allocator "Allocator"
  occupancy "Occupancy accumulator"
  table     "Event table"
  queues    "Queues"
  lane      "Scatter lane"
  crossbar  "Crossbar"
  write     "Write path around the units"
  read      "Bank slices, readout, resets, gates"
  clock     "Clock tree"
  reset     "Reset tree"
  scan      "Scan enable tree and chains"
  spares    "Spare cell pool"
}
set input_side {decoder fifo}
set write_side {allocator occupancy table queues lane crossbar write}
set columns    {synthesis logic flop gate added placed}

set tally [dict create]
dict for {name entry} $content(synth) {
  lassign $entry master area kind unit
  if {$kind ne "macro"} {
    dict incr tally "$unit synthesis count"
  }
}
foreach name $cells {
  set kind $cell_kind($name)
  if {$kind eq "macro"} continue
  set area $master_area($cell_master($name))
  set column [expr {$kind eq "flop" ? "flop" : $kind eq "gate" ? "gate" : \
                    [string match syn_* $kind] ? "logic" : "added"}]
  foreach group [list $column placed] {
    accumulate tally "$unit_of($name) $group count" 1
    accumulate tally "$unit_of($name) $group area" $area
  }
}

proc tally_of {units column measure} {
  set sum 0
  foreach unit $units {
    if {[dict exists $::tally "$unit $column $measure"]} {
      set sum [expr {$sum + [dict get $::tally "$unit $column $measure"]}]
    }
  }
  return $sum
}

set unit_rows {}
foreach unit $input_side {
  lappend unit_rows [dict get $unit_titles $unit] $unit
}
lappend unit_rows "Input side" $input_side
foreach unit $write_side {
  lappend unit_rows [dict get $unit_titles $unit] $unit
}
lappend unit_rows "Write side" $write_side
foreach unit {read clock reset scan} {
  lappend unit_rows [dict get $unit_titles $unit] $unit
}
set pool [expr {[tally_of spares placed count] > 0}]
if {$pool} {
  lappend unit_rows [dict get $unit_titles spares] spares
}
lappend unit_rows "Placed cells" $units

set macro_count 0
set macro_area  0.0
foreach name $cells {
  if {$cell_kind($name) eq "macro"} {
    incr macro_count
    set macro_area [expr {$macro_area + $master_area($cell_master($name))}]
  }
}

# Rows of units with the side totals, each value from a command on the
# units of the row
proc unit_table {report header row_format value} {
  puts $report $header
  puts $report [string repeat - [string length $header]]
  foreach {title members} $::unit_rows {
    if {$title in {"Input side" "Write side" "Placed cells"}} {
      puts $report [string repeat - [string length $header]]
    }
    puts $report [format $row_format $title {*}[{*}$value $members]]
    if {$title in {"Input side" "Write side"}} {
      puts $report ""
    }
  }
  puts $report ""
}

set report [open $report_dir/cells_by_unit.rpt w]
puts $report "Placed cells of the final layout by unit"
puts $report "Layout: $database"
puts $report ""
puts $report "Placed cells are all standard cells but fill, decap and tap cells, as the"
puts $report "sign-off layout check counts them. Flip-flops, clock gates and macros keep"
puts $report "their hierarchical names. Other synthesized cells and the buffers of"
puts $report "layout belong to the unit whose registers alone feed them, the write select"
puts $report "ahead of the bank input registers to the crossbar, and otherwise to the"
puts $report "nearest unit that they feed. Logic holds every synthesized cell that is no"
puts $report "flip-flop or clock gate, its buffers and tie cells included. Added cells are"
puts $report "those that layout inserted. Synthesis gives the cells of the synthesized"
puts $report "netlist that fall to each unit by the same rules."
puts $report ""
if {$pool} {
  puts $report "The spare cell pool holds the spare groups, their clock gates and the"
  puts $report "buffers of the clock, reset and scan enable trees that serve spare cells"
  puts $report "alone."
  puts $report ""
}
puts $report "Cells"
puts $report ""
unit_table $report [format "%-38s %10s %8s %8s %6s %8s %8s" Unit Synthesis Logic Flops Gates Added Placed] \
  "%-38s %10d %8d %8d %6d %8d %8d" \
  {apply {{members} {lmap column $::columns {tally_of $members $column count}}}}
puts $report "Area (um2)"
puts $report ""
unit_table $report [format "%-38s %10s %10s %8s %10s %10s" Unit Logic Flops Gates Added Placed] \
  "%-38s %10.1f %10.1f %8.1f %10.1f %10.1f" \
  {apply {{members} {lmap column [lrange $::columns 1 end] {tally_of $members $column area}}}}
puts $report "Added cells by the step that inserted them"
puts $report ""
set added_columns {
  Ports    port
  Ties     {tie scan_tie}
  Repair   {repair reset scan_tree}
  Rebuffer rebuffer
  Remap    remap
  Hold     hold
  Clock    {clock sram_clock}
  Reset    reset_tree
  Diodes   antenna
  ECO      eco
}
if {$pool} {
  lappend added_columns Spares {spare spare_gate}
}
set added_tally [dict create]
foreach name $cells {
  foreach {title kinds} $added_columns {
    if {$cell_kind($name) in $kinds} {
      dict incr added_tally "$unit_of($name) $title"
    }
  }
}
if {[tcl::mathop::+ 0 {*}[dict values $added_tally]] != [tally_of $units added count]} {
  error "cell_report: the steps that added cells do not account for all added cells"
}

proc added_counts {members} {
  lmap {title kinds} $::added_columns {
    set count 0
    foreach unit $members {
      if {[dict exists $::added_tally "$unit $title"]} {
        incr count [dict get $::added_tally "$unit $title"]
      }
    }
    set count
  }
}
set step_columns [dict size $added_columns]
unit_table $report [format "%-38s[string repeat { %8s} $step_columns]" Unit {*}[dict keys $added_columns]] \
  "%-38s[string repeat { %8d} $step_columns]" added_counts
puts $report "Cells that are not placed cells"
puts $report ""
puts $report [format "%-38s %10s %14s" Class Cells "Area (um2)"]
puts $report [format "%-38s %10d %14.1f" "SRAM macros" $macro_count $macro_area]
foreach kind {fill decap tap} title {"Fill cells" "Decap cells" "Tap cells"} {
  lassign [expr {[dict exists $physical_of(final) $kind] ? [dict get $physical_of(final) $kind] : {0 0.0}}] count area
  puts $report [format "%-38s %10d %14.1f" $title $count $area]
}
close $report

# =============================================================================
# Cells by stage
# =============================================================================

set kind_rows {
  syn_logic  "Logic from synthesis"
  syn_buffer "Buffers from synthesis"
  syn_tie    "Tie cells from synthesis"
  flop       "Flip-flops"
  gate       "Clock gates"
  scan_tie   "Scan input tie"
  scan_tree  "Scan enable tree"
  port       "Port buffers"
  tie        "Tie cells, one per load"
  repair     "Fanout and slew repair, data nets"
  reset      "Fanout and slew repair, reset net"
  rebuffer   "Setup repair, rebuffering"
  remap      "Setup repair, rebuilt logic"
  hold       "Hold buffers"
  clock      "Clock tree buffers"
  sram_clock "SRAM clock buffers"
  reset_tree "Reset tree step"
  antenna    "Antenna diodes"
  eco        "ECO logic and flip-flops"
}

set changes [dict create]
foreach previous [lrange $stages 0 end-1] current [lrange $stages 1 end] {
  set before $content($previous)
  set after  $content($current)
  dict for {name entry} $after {
    lassign $entry master area kind
    if {![dict exists $before $name]} {
      accumulate changes "$current $kind added" 1
      accumulate changes "$current $kind area" $area
      continue
    }
    lassign [dict get $before $name] old_master old_area
    if {$old_master ne $master} {
      set change [expr {$master eq $::env(SCAN_FLOP) && ![regexp {^sg13g2_sdf} $old_master] ? "swap" : "resize"}]
      accumulate changes "$current $change count" 1
      accumulate changes "$current $change area" [expr {$area - $old_area}]
    }
  }
  dict for {name entry} $before {
    if {[dict exists $after $name]} continue
    lassign $entry master area kind
    accumulate changes "$current $kind removed" 1
    accumulate changes "$current $kind area" [expr {-$area}]
  }
}

proc change_of {key} {
  return [expr {[dict exists $::changes $key] ? [dict get $::changes $key] : 0}]
}

set final_kinds [dict create]
foreach name $cells {
  accumulate final_kinds "$cell_kind($name) count" 1
  accumulate final_kinds "$cell_kind($name) area" $master_area($cell_master($name))
}
if {$pool} {
  lappend kind_rows spare "Spare cells" spare_gate "Spare clock gates and buffers"
}

set layout_stages [lrange $stages 1 end]
set report [open $report_dir/cells_by_stage.rpt w]
puts $report "Cells that each layout stage adds and removes"
puts $report "Layout: $database"
puts $report ""
puts $report "Each column compares the cells of a stage with those of the stage before,"
puts $report "the floorplan with the synthesized netlist. A cell is known by its instance"
puts $report "name. Repair buffers whose tree starts at the scan_en port, or ends on reset"
puts $report "pins alone, count with those trees. Cells that a stage added and removed"
puts $report "again do not show. Fill, decap and tap cells and the macros are not placed"
puts $report "cells."
puts $report ""
puts $report "Cells added (+) and removed (-)"
puts $report ""
set header [format "%-34s" Kind]
foreach current $layout_stages {
  append header [format " %10s" $current]
}
append header [format " %8s %11s" Final "Area (um2)"]
puts $report $header
puts $report [string repeat - [string length $header]]
foreach {kind title} $kind_rows {
  set line [format "%-34s" $title]
  foreach current $layout_stages {
    set added   [change_of "$current $kind added"]
    set removed [change_of "$current $kind removed"]
    set text [expr {$added ? "+$added" : ""}]
    if {$removed} {
      append text [expr {$added ? "/" : ""}] "-$removed"
    }
    append line [format " %10s" $text]
  }
  set count [expr {[dict exists $final_kinds "$kind count"] ? [dict get $final_kinds "$kind count"] : 0}]
  set area  [expr {[dict exists $final_kinds "$kind area"] ? [dict get $final_kinds "$kind area"] : 0.0}]
  append line [format " %8d %11.1f" $count $area]
  puts $report $line
}
puts $report [string repeat - [string length $header]]
set line [format "%-34s" "Placed cells"]
foreach current $layout_stages {
  set count 0
  dict for {name entry} $content($current) {
    incr count [expr {[lindex $entry 2] ne "macro"}]
  }
  append line [format " %10d" $count]
}
puts $report $line
puts $report ""

puts $report "Area added and removed, and cells changed in place (um2)"
puts $report ""
set header [format "%-34s" Kind]
foreach current $layout_stages {
  append header [format " %10s" $current]
}
puts $report $header
puts $report [string repeat - [string length $header]]
foreach {kind title} $kind_rows {
  set line [format "%-34s" $title]
  foreach current $layout_stages {
    set area [change_of "$current $kind area"]
    append line [format " %10s" [expr {$area == 0 ? "" : [format %+.1f $area]}]]
  }
  puts $report [string trimright $line]
}
foreach change {swap resize} title {"Flops swapped for scan flops" "Cells resized"} {
  set line [format "%-34s" "$title, cells"]
  foreach current $layout_stages {
    set count [change_of "$current $change count"]
    append line [format " %10s" [expr {$count ? $count : ""}]]
  }
  puts $report [string trimright $line]
  set line [format "%-34s" "$title, area"]
  foreach current $layout_stages {
    set area [change_of "$current $change area"]
    append line [format " %10s" [expr {$area == 0 ? "" : [format %+.1f $area]}]]
  }
  puts $report [string trimright $line]
}
puts $report [string repeat - [string length $header]]
foreach {label field} {"Placed cell area" area "Fill cells" fill} {
  set line [format "%-34s" $label]
  foreach current $layout_stages {
    if {$field eq "area"} {
      set sum 0.0
      dict for {name entry} $content($current) {
        if {[lindex $entry 2] ne "macro"} {
          set sum [expr {$sum + [lindex $entry 1]}]
        }
      }
      append line [format " %10.1f" $sum]
    } else {
      append line [format " %10d" [expr {[dict exists $physical_of($current) fill] \
                                           ? [lindex [dict get $physical_of($current) fill] 0] : 0}]]
    }
  }
  puts $report $line
}
puts $report ""

# =============================================================================
# Cells that serve no function
# =============================================================================

puts $report "Cells that serve no function"
puts $report ""
puts $report "Cells count as adjacent within [format %.0f $adjacent] um of each other, centre to centre."
puts $report ""

# Strings of repeaters in series
proc string_cell {name} {
  return [expr {[info exists ::cell_class($name)] && $::cell_class($name) in {buffer inverter}
                && $::cell_kind($name) ni {clock sram_clock hold reset_tree}}]
}

proc next_in_string {name} {
  set net [output_net $name]
  set sinks [net_loads $net]
  if {[info exists ::port_loads($net)] || [llength $sinks] != 2} {
    return ""
  }
  set load [lindex $sinks 0]
  if {[string_cell $load] && [distance $name $load] < $::adjacent} {
    return $load
  }
  return ""
}

set strings {}
set string_kinds [dict create]
set needless 0
set needless_area 0.0
foreach name $cells {
  if {![string_cell $name] || [next_in_string $name] eq ""} continue
  set source [net_driver [input_net $name]]
  if {[string_cell $source] && [next_in_string $source] eq $name} continue
  set members [list $name]
  while {[set next [next_in_string [lindex $members end]]] ne ""} {
    lappend members $next
  }
  set added {}
  foreach member $members {
    if {![string match syn_* $cell_kind($member)]} {
      lappend added $member
    }
  }
  if {![llength $added]} continue
  lappend strings [list [llength $members] $members]
  foreach member [lrange $added 0 end-[expr {[llength $added] == [llength $members]}]] {
    dict incr string_kinds $cell_kind($member)
    incr needless
    set needless_area [expr {$needless_area + $master_area($cell_master($member))}]
    set in_string($member) 1
  }
}
set strings [lsort -integer -decreasing -index 0 $strings]
set lengths [dict create]
set string_cells 0
foreach entry $strings {
  dict incr lengths [lindex $entry 0]
  incr string_cells [lindex $entry 0]
}
puts $report "Strings of repeaters in series, each driving only the next one beside it:"
puts $report [format "  %d strings of %d cells, %d added cells of %.1f um2 could go, one cell kept in each" \
  [llength $strings] $string_cells $needless $needless_area]
puts $report "  cells that could go by kind: [join [lmap {kind count} $string_kinds {format {%s %d} $kind $count}] {, }]"
puts $report "  strings by length: [join [lmap {length count} [lsort -integer -stride 2 -index 0 $lengths] \
  {format {%d x %d} $count $length}] {, }]"
foreach entry [lrange $strings 0 4] {
  set members [lindex $entry 1]
  set last [lindex $members end]
  puts $report [format "  %d in series from %s (net %s) to %s, span %.1f um, ends on %d loads" [llength $members] \
    [lindex $members 0] [input_net [lindex $members 0]] $last \
    [tcl::mathop::+ 0 {*}[lmap first [lrange $members 0 end-1] second [lrange $members 1 end] {distance $first $second}]] \
    [expr {[llength [net_loads [output_net $last]]] / 2}]]
}
puts $report ""

# Buffers whose one load sits beside the driver, which gain nothing, since
# the buffer's input loads the driver as much as that load would.
set lone {}
set lone_area 0.0
set only_load 0
foreach name $cells {
  if {$cell_class($name) ne "buffer" || [string match syn_* $cell_kind($name)]
      || $cell_kind($name) in {clock sram_clock hold reset_tree} || [info exists in_string($name)]} continue
  set net [output_net $name]
  set sinks [net_loads $net]
  if {[info exists port_loads($net)] || [llength $sinks] != 2} continue
  set input [input_net $name]
  set source [net_driver $input]
  if {$source eq "" || [string match port:* $source]} continue
  set load [lindex $sinks 0]
  if {[distance $source $load] < $adjacent} {
    lappend lone [list $name $source $load [distance $source $load]]
    set lone_area [expr {$lone_area + $master_area($cell_master($name))}]
    incr only_load [expr {[llength [net_loads $input]] == 2 && ![info exists port_loads($input)]}]
  }
}
puts $report "Buffers outside those strings that drive one load beside their driver:"
puts $report [format "  %d buffers of %.1f um2, %d of them the only load of their driver" \
  [llength $lone] $lone_area $only_load]
set kinds [dict create]
foreach entry $lone {
  dict incr kinds $cell_kind([lindex $entry 0])
}
puts $report "  by kind: [join [lmap {kind count} $kinds {format {%s %d} $kind $count}] {, }]"
foreach entry [lrange $lone 0 4] {
  lassign $entry name source load gap
  puts $report [format "  %s (%s) between %s and %s, %.1f um apart" $name $cell_master($name) $source $load $gap]
}
puts $report ""

# Repair trees against the fanout limit
proc fanout_minimum {sinks} {
  set cells 0
  set levels 0
  while {$sinks > $::max_fanout} {
    set sinks [expr {($sinks + $::max_fanout - 1) / $::max_fanout}]
    incr cells $sinks
    incr levels
  }
  return [list $cells $levels]
}

# The reset tree step's own buffers count with the repair buffers behind them
set tree_kinds {repair rebuffer reset scan_tree reset_tree}
set roots {}
foreach name $cells {
  set source [net_driver [input_net $name]]
  if {$cell_kind($name) eq "reset_tree" && ![tree_cell $source] && [input_net $name] ni $roots} {
    lappend roots [input_net $name]
  }
}
foreach root [concat $reset_roots [list $scan_root]] {
  if {$root ne "" && ![tree_cell [net_driver $root]]} {
    lappend roots $root
  }
}

puts $report "Reset and scan enable trees, and repair trees of data nets, against trees of fanout $max_fanout:"
puts $report [format "  %-30s %7s %9s %7s %9s %9s  %s" Root Sinks Repeaters Levels "Minimum" "Levels" "Deepest path"]
foreach root $roots {
  lassign [tree_of $root] members sinks depth
  set deepest ""
  set path {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach {load pin} [net_loads $net] {
        if {[tree_cell $load]} {
          lappend next [output_net $load]
          set deepest $load
        }
      }
    }
    set front $next
  }
  for {set cell $deepest} {[tree_cell $cell]} {set cell [net_driver [input_net $cell]]} {
    set path [linsert $path 0 $cell]
  }
  lassign [fanout_minimum [expr {[llength $sinks] / 2}]] minimum levels
  set source [net_driver $root]
  set label [expr {[string match port:* $source] ? $root : "$root ($cell_master($source))"}]
  puts $report [format "  %-30s %7d %9d %7d %9d %9d  %d cells, %s to %s" $label [expr {[llength $sinks] / 2}] \
    [llength $members] $depth $minimum $levels [llength $path] [lindex $path 0] [lindex $path end]]
}

# Data nets: the fanout limit forces buffers only on nets of more than eight
# loads, and the rest buffer for slew, wire or timing.
set over_nets 0
set over_cells 0
set over_minimum 0
set within_nets 0
set within_cells 0
foreach root [dict keys $tree_roots] {
  if {$root in $reset_roots || $root eq $scan_root} continue
  lassign [tree_of $root] members sinks
  set count [expr {[llength $sinks] / 2}]
  if {$count > $max_fanout} {
    incr over_nets
    incr over_cells [llength $members]
    incr over_minimum [lindex [fanout_minimum $count] 0]
  } else {
    incr within_nets
    incr within_cells [llength $members]
  }
}
puts $report [format "  Data nets over the limit: %d nets, %d repeaters, %d at least" \
  $over_nets $over_cells $over_minimum]
puts $report [format "  Data nets within the limit: %d nets, %d repeaters" $within_nets $within_cells]
puts $report ""

# Tie cells beyond the fanout limit on the pins of one cell
set tied [dict create]
foreach name $cells {
  if {$cell_class($name) ne "tie"} continue
  set sinks [net_loads [output_net $name]]
  set targets [lsort -unique [lmap {load pin} $sinks {set load}]]
  if {[llength $targets] != 1} continue
  dict lappend tied [list [lindex $targets 0] $cell_master($name)] $name [expr {[llength $sinks] / 2}]
}
set spare 0
set spare_area 0.0
set groups [dict create]
dict for {key ties} $tied {
  lassign $key target master
  set pins [tcl::mathop::+ 0 {*}[lmap {tie count} $ties {set count}]]
  set needed [expr {($pins + $max_fanout - 1) / $max_fanout}]
  set extra [expr {[llength $ties] / 2 - $needed}]
  if {$extra <= 0} continue
  incr spare $extra
  set spare_area [expr {$spare_area + $extra * $master_area($master)}]
  set group [list $cell_master($target) $master]
  dict incr groups "$group cells"
  dict incr groups "$group ties" [expr {[llength $ties] / 2}]
  dict incr groups "$group pins" $pins
  dict incr groups "$group needed" $needed
  if {![dict exists $groups "$group example"]} {
    dict set groups "$group example" $target
  }
}
puts $report "Tie cells beyond one for every $max_fanout pins of one polarity on the same cell:"
puts $report [format "  %d tie cells of %.1f um2 could go" $spare $spare_area]
foreach key [dict keys $groups "* cells"] {
  set group [lrange $key 0 1]
  puts $report [format "  %d %s cells with %d %s cells on %d pins, %d would do (such as %s)" \
    [dict get $groups "$group cells"] [lindex $group 0] [dict get $groups "$group ties"] [lindex $group 1] \
    [dict get $groups "$group pins"] [dict get $groups "$group needed"] [dict get $groups "$group example"]]
}
puts $report ""

# Clock buffers in series ahead of the first branch
puts $report "Clock buffers in series from each clock port to the first branch:"
set chains 0
foreach term [lsort [lmap term [$block getBTerms] {$term getName}]] {
  set net [[$block findBTerm $term] getNet]
  if {$net eq "NULL" || [net_driver [$net getName]] ne "port:$term"} continue
  set net [$net getName]
  set chain {}
  set current $net
  while {[llength [set sinks [net_loads $current]]] == 2 && $cell_kind([lindex $sinks 0]) eq "clock"} {
    lappend chain [lindex $sinks 0]
    set current [output_net [lindex $sinks 0]]
  }
  if {[llength $chain] < 2} continue
  incr chains
  puts $report [format "  %s: %d buffers (%s) to %s, which drives %d pins" $term \
    [llength $chain] [join [lsort -unique [lmap cell $chain {set cell_master($cell)}]] ", "] $current \
    [expr {[llength [net_loads $current]] / 2}]]
}
if {!$chains} {
  puts $report "  none"
}
close $report
