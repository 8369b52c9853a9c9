# -----------------------------------------------------------------------------
# settings.tcl : settings of the event counter ECO
# -----------------------------------------------------------------------------

# New tree buffers join a parent with a free place within this distance
# (database units), or are grouped again one level up.
set tree_reach 300000

# Repair of the changed nets before routing: the setup margin covers the
# wires to come, and the hold margin the difference from extracted wires.
set repair_setup_margin 0.6
set repair_hold_margin  0.08
