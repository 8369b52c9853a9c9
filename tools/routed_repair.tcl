# -----------------------------------------------------------------------------
# routed_repair.tcl : repair of the routed layout by the layout tool
# -----------------------------------------------------------------------------

# The layout tool extracts, repairs, reroutes and extracts again in rounds,
# and takes back a round that loses.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -fill_share $eco_fill_share -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
