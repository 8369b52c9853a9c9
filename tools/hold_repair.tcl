# -----------------------------------------------------------------------------
# hold_repair.tcl : hold repair of the spare steps' fix step
# -----------------------------------------------------------------------------

# The layout tool pads ends that already meet the margin unless told
# otherwise. The margin holds the whole allowance, so only ends under it
# get buffers.
repair_timing -hold -hold_margin $fix_hold_margin -hold_missed_only
