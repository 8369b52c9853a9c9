# -----------------------------------------------------------------------------
# evb_eco1.toml : sign-off of the event counter ECO
# -----------------------------------------------------------------------------

include = ["signoff/evb.limits.toml", "signoff/decks_$decks.toml"]
design  = "build/src/design.json"

# The bunch clock is exactly three core periods and shares its source.
related_clocks = [["clk", "bx_clk"]]

# =============================================================================
# Views
# =============================================================================

[files]
synth = "build/eco1/synth/evb.v"
def   = "build/eco1/final/evb.def"
gds   = "build/eco1/final/evb.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# =============================================================================
# Port budgets beyond the specification's
# =============================================================================

# Scan ports get half of the 8.333 ns period in functional mode. The bx_clk
# chain has 12.5 ns, which the SDC sets above this bound.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.17]
output_ns = [0.0, 4.17]

# The tester drives the scan ports at half of the 40 ns shift period.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Shift mode keeps the functional budgets on the other ports, at the 40 ns
# shift clock, so that no port goes unbounded in either mode.
[[timing.port]]
name     = "link_*"
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name     = "fcmd*"
modes    = ["shift"]
input_ns = [0.0, 12.5]

# Drivers and loads of every port in both modes
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/evb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/evb_shift.sdc"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# =============================================================================
# Reset
# =============================================================================

# In shift mode scan_mode bypasses the synchronizers and the tester holds
# rst_n high.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode routes rst_n around the synchronizers while the tester holds it high"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asynchronous reset pin, released through a two-stage synchronizer in each clock domain"

# =============================================================================
# Frozen layout
# =============================================================================

# The ECO starts from release 1.1's final database. The clock tree and the
# netlist are left out of keep, because the new flip-flops are new sinks of
# the clock, reset and scan-enable trees and the new logic changes the
# netlist. The cells under except are gates of the read-back multiplexer and
# of the output buffer's entry logic, and four slew buffers on their nets,
# which the patch replaces with logic that takes the count at 0x06. They
# drive nothing once the new logic is in, so they are removed.
[frozen]
start  = "build/evb/final/evb.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "load_slew12825", "load_slew12827", "load_slew12829", "load_slew12831", "_33898_", "_33945_",
  "_33990_", "_34102_", "_34173_", "_34175_", "_34177_", "_34178_",
  "_34207_", "_34210_", "_34223_", "_34224_", "_34242_", "_34251_",
  "_34274_", "_34292_", "_34303_", "_34316_", "_45807_",
]
reason = "gates replaced by the ECO's logic, left without loads and removed"

# =============================================================================
# Goals of release 1.2
# =============================================================================

# Release 1.1's goals stand.
[[goal]]
figure = "power_mw"
max    = 38.5

[[goal]]
figure = "cell_area_um2"
max    = 1050000

[[goal]]
figure = "setup_slack_ns"
min    = 0.50

[[goal]]
figure = "hold_slack_ns"
min    = 0.05

# The ECO's own goals. The estimate of the run record counts 367 cells (the
# patch's 304 gates and 43 flip-flops taken from the two syntheses, and 20
# new tree buffers) and 527 nets (331 new nets, 124 kept nets that the new
# logic joins, 72 nets of the trees and the scan chain); each goal is twice
# that.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 734

[[goal]]
figure = "nets_rerouted"
max    = 1054

# =============================================================================
# Decks
# =============================================================================

# The whole run leaves the kit's extra-rule decks out, as a release of over
# 10,000 cells does, because they run on one core for about two and a half
# hours on this die. They run once on the release layout with -D decks=extra.
[vars]
decks = "release"
