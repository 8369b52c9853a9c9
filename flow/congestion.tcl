# -----------------------------------------------------------------------------
# congestion.tcl : global route of a placed stage for its congestion
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage $::env(STAGE)

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file [stage_dir $::env(STAGE)]/congestion.rpt \
  -verbose
