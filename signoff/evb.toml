# -----------------------------------------------------------------------------
# evb.toml : sign-off configuration of the event builder
# -----------------------------------------------------------------------------

include = ["signoff/evb.limits.toml", "signoff/decks_$decks.toml"]
design  = "build/src/design.json"

# The bunch clock is exactly three core periods and shares its source.
related_clocks = [["clk", "bx_clk"]]

# =============================================================================
# Views
# =============================================================================

[files]
synth = "build/evb/synth/evb.v"
def   = "build/evb/final/evb.def"
gds   = "build/evb/final/evb.gds"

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
# Goals of release 2.0
# =============================================================================

# Power on the sustained workload. Holding the link data on idle cycles and
# gating the configuration registers took the first layout of release 1.1
# from 50.57 mW to 37.28 mW, so the goal stands there with 3 % in hand.
[[goal]]
figure = "power_mw"
max    = 38.5

# Standard-cell area: release 1.1's goal of 1,050,000 um2, 1.5 % under
# release 1.0, scaled by the synthesized area's growth to release 2.0
# (939,273 to 967,053 um2 with scan flops)
[[goal]]
figure = "cell_area_um2"
max    = 1081055

# Setup slack kept for the chip's flat timing and its scaling of the block's
# parasitics, and hold slack beyond sign-off's own margin
[[goal]]
figure = "setup_slack_ns"
min    = 0.50

[[goal]]
figure = "hold_slack_ns"
min    = 0.05

# =============================================================================
# Decks
# =============================================================================

# The whole run leaves the kit's extra-rule decks out, as a release of over
# 10,000 cells does, because they run on one core for about two and a half
# hours on this die. They run once on the release layout with -D decks=extra.
[vars]
decks = "release"
