# -----------------------------------------------------------------------------
# final.tcl : final database, DEF and netlist of the ECO
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common.tcl

# The last step before this one, repair or fix, as make names it
set ::clock_tree_built 1
load_stage $::env(ECO_PREVIOUS) both

# Fill cells carry no logic and stay out of the netlist
set fill_masters [lmap name $fill_cells {[[ord::get_db] findMaster $name] getName}]
check_placement -verbose

set dir [stage_dir final]
file mkdir $dir
write_db      $dir/$design.odb
write_def     $dir/$design.def
write_verilog -remove_cells $fill_masters $dir/$design.v
write_sdc     $dir/$design.sdc
