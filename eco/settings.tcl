# -----------------------------------------------------------------------------
# settings.tcl : settings of the event counter ECO
# -----------------------------------------------------------------------------

# New tree buffers join a parent with a free place within this distance
# (database units), or are grouped again one level up.
set tree_reach 300000
