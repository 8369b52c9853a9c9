# -----------------------------------------------------------------------------
# checks.mk : floorplan and scan checks of the layout
# -----------------------------------------------------------------------------

CHECK_DIR           ?= build/checks
CHECK_DEF           ?= build/evb/place/evb.def
CHECK_FLOORPLAN_DEF ?= build/evb/floorplan/evb.def
CHECK_SETTINGS      ?= $(wildcard flow/*.tcl flow/*.mk)
CHECK_NETLIST       ?= build/evb/place/evb.v
CHECK_OPENROAD      ?= openroad -python -no_splash -exit

CHECK_INPUTS = --def $(CHECK_DEF) --floorplan-def $(CHECK_FLOORPLAN_DEF) --settings $(CHECK_SETTINGS)

.PHONY: check-floorplan check-floorplan-fault check-scan-chains check-scan-chains-fault

# -----------------------------------------------------------------------------
# Floorplan, pins, macros, layers and chains
# -----------------------------------------------------------------------------

check-floorplan:
	$(CHECK_OPENROAD) scripts/check_floorplan.py $(CHECK_INPUTS)

check-floorplan-fault:
	$(CHECK_OPENROAD) tests/cases/floorplan_faults.py $(CHECK_INPUTS) --out $(CHECK_DIR)/floorplan_faults

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------

check-scan-chains:
	python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/scan

# The cut netlist must fail, and on a chain rather than on the build.
check-scan-chains-fault:
	python3 tests/cases/scan_cut_chain.py $(CHECK_NETLIST) $(CHECK_DIR)/scan_cut/$(notdir $(CHECK_NETLIST))
	! python3 scripts/check_scan.py --netlist $(CHECK_DIR)/scan_cut/$(notdir $(CHECK_NETLIST)) \
	  --out $(CHECK_DIR)/scan_cut > $(CHECK_DIR)/scan_cut/run.log 2>&1
	grep "^FAIL chain" $(CHECK_DIR)/scan_cut/run.log
	@echo "PASS scan fault: the cut chain is caught"
