# -----------------------------------------------------------------------------
# port_timing.tcl : arrival, required time and slack at a port
# -----------------------------------------------------------------------------

# The layout tool keeps a port's own arrival and required time as properties
# of the port, late (max) or early (min), each the worst of rise and fall.
proc port_timing {port check} {
  lmap quantity {arrival required slack} {
    get_property $port ${quantity}_$check
  }
}
