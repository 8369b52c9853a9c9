# -----------------------------------------------------------------------------
# route.tcl : global route, antennas, fill and detailed route
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
load_stage cts both

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# =============================================================================
# Global route
# =============================================================================

global_route -allow_congestion -verbose \
  -congestion_report_file [stage_dir route]/congestion.rpt
estimate_parasitics -global_routing
repair_design -max_utilization 70
repair_timing -setup -setup_margin 0 -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
source [file dirname [info script]]/series_buffers.tcl
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion

# =============================================================================
# Antennas
# =============================================================================

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# =============================================================================
# Fill
# =============================================================================

# Plain fill cells only, since the decap cells break the Metal1 spacing rule
# next to some neighbours.
filler_placement $fill_cells
global_connect

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -output_drc [stage_dir route]/drc.rpt -verbose 1
check_antennas -report_file [stage_dir route]/antenna.rpt

# =============================================================================
# Reports
# =============================================================================

extract_for_timing [stage_dir route]/$design.spef
set timing_title "Routed timing, slow and fast corners, extracted"
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clock_report.tcl

save_stage route
