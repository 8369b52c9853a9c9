# -----------------------------------------------------------------------------
# evb_eco2.toml : sign-off of the layout with its spare pool
# -----------------------------------------------------------------------------

include = ["signoff/evb.limits.toml", "signoff/decks_$decks.toml"]
# The spare cells change no logic, so the patched design, its bench and the
# base layout's synthesis stand.
design  = "build/src/design.json"

# The bunch clock is exactly three core periods and shares its source.
related_clocks = [["clk", "bx_clk"]]

# =============================================================================
# Views
# =============================================================================

[files]
synth = "build/evb/synth/evb.v"
def   = "$build/$stage/evb.def"
gds   = "$build/$stage/evb.gds"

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

# The spare steps start from the final database of the flow's stages and add
# cells only. The clock tree is left out of keep, because the spare clock
# gates hang on new branches. Logic is left out, because the spares add gates
# and registers that the netlist of the start lacks. No cell of the start is
# replaced or removed, so nothing stands under except.
[frozen]
start  = "build/evb/final/evb.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

# =============================================================================
# Goals of release 2.0, with its spare pool
# =============================================================================

[[goal]]
figure = "power_mw"
max    = 38.5

[[goal]]
figure = "setup_slack_ns"
min    = 0.50

[[goal]]
figure = "hold_slack_ns"
min    = 0.05

# The pool is area spent for later changes, planned in the specification
# (section 15.8): the base layout's goal of 1,081,055 um2 plus the pool's
# 76,552 um2 and the allowance of 1,500 um2 for the repair of its nets
[[goal]]
figure = "cell_area_um2"
max    = 1159107

[[goal]]
figure = "cells_moved"
max    = 0

# The planned pool of 5,703 cells with its ties and tree cells, plus a tenth
[[goal]]
figure = "cells_added"
max    = 6273

# =============================================================================
# Decks
# =============================================================================

# The whole run leaves the kit's extra-rule decks out, because the longest
# of them runs on one core for about three hours on this die. They run once
# on the release layout with -D decks=extra.
[vars]
decks = "release"
# The ECO's fix step times an earlier step's layout with -D stage=NAME
build = "build/eco2"
stage = "final"
