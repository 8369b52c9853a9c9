# -----------------------------------------------------------------------------
# routed_repair.tcl : repair of the routed layout by the layout tool
# -----------------------------------------------------------------------------

# The layout tool extracts, repairs, reroutes and extracts again in rounds,
# and takes back a round that loses. Its hold repair also pads ends that
# already meet the hold margin unless told otherwise; the margin holds the
# whole allowance for sign-off, so only ends under it get buffers.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -hold_args {-hold_missed_only} \
  -fill_share $eco_fill_share -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
