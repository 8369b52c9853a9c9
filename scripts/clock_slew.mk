# -----------------------------------------------------------------------------
# clock_slew.mk : clock slew of the final layout by corner and mode
# -----------------------------------------------------------------------------

CLOCK_SLEW_DIR     = $(BUILD)/final/clock_slew
CLOCK_SLEW_REPORT  = $(BUILD)/final/clock_slew.rpt
CLOCK_SLEW_MODES  := func shift
CLOCK_SLEW_CORNERS := slow typ

# Pins that the aim binds: all, or eco for those on and below the ECOs'
# clock cells
CLOCK_SLEW_PINS    ?= all

# Report folder of an earlier layout's run, whose lists of pins over the aim
# hold every pin outside the scope
CLOCK_SLEW_AGAINST      ?=
CLOCK_SLEW_AGAINST_NAME ?= the base layout

# The fault cases run on the layout that BUILD names, with its sign-off
# parasitics. One spare clock leaf is loaded twenty times over.
CLOCK_SLEW_FAULT_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLOCK_SLEW_FAULT_DIR       = $(BUILD)/checks/clock_slew_fault
CLOCK_SLEW_FAULT_NET      ?= spare_gate_0_net
CLOCK_SLEW_FAULT_DRIVER   ?= spare_gate_0_buf
CLOCK_SLEW_FAULT_FACTOR   ?= 20

# The base layout's parasitics lack the nets of the spare steps.
CLOCK_SLEW_FAULT_OLD_SPEF_DIR ?= build/signoff/parasitics

# One layout session for each corner and mode
clock_slew_run = BUILD=$(1) SPEF_DIR=$(2) SLEW_CORNER=$(3) SLEW_MODE=$(4) SLEW_SDC=constraints/evb_$(4).sdc \
	SLEW_PINS=$(6) SLEW_AGAINST=$(7) SLEW_AGAINST_NAME='$(CLOCK_SLEW_AGAINST_NAME)' SLEW_REPORT=$(5).rpt $(LAYOUT_RUN) -log $(5).log scripts/clock_slew.tcl > /dev/null 2>&1

.PHONY: clock-slew clock-slew-fault

# Every session runs even after one has failed, so that the report is whole.
clock-slew: scripts/clock_slew.tcl
	@if [ -n "$(CLOCK_SLEW_AGAINST)" ] && [ "$(abspath $(CLOCK_SLEW_AGAINST))" = "$(abspath $(CLOCK_SLEW_DIR))" ]; then \
	  echo "clock_slew: FAIL CLOCK_SLEW_AGAINST is this run's own report folder"; exit 1; fi
	rm -rf $(CLOCK_SLEW_DIR) $(CLOCK_SLEW_REPORT)
	mkdir -p $(CLOCK_SLEW_DIR)
	status=0; \
	for mode in $(CLOCK_SLEW_MODES); do \
	  for corner in $(CLOCK_SLEW_CORNERS); do \
	    part=$(CLOCK_SLEW_DIR)/$${mode}_$${corner}; \
	    against=$(if $(CLOCK_SLEW_AGAINST),$(CLOCK_SLEW_AGAINST)/$${mode}_$${corner}.tsv); \
	    $(call clock_slew_run,$(BUILD),$(SPEF_DIR),$$corner,$$mode,$$part,$(CLOCK_SLEW_PINS),$$against) || status=1; \
	    if ! grep -q "^clock_slew: \(PASS\|FAIL\)" $$part.log; then \
	      tail -5 $$part.log; echo "clock_slew: FAIL $$mode $$corner session ended without a verdict"; status=1; \
	    elif grep "^clock_slew: FAIL" $$part.log; then \
	      status=1; \
	    fi; \
	    if [ -f $$part.rpt ]; then cat $$part.rpt >> $(CLOCK_SLEW_REPORT); fi; \
	  done; \
	done; \
	grep -h "^clock_slew: PASS" $(CLOCK_SLEW_DIR)/*.log || true; \
	echo "Report: $(CLOCK_SLEW_REPORT)"; \
	exit $$status

# With the heavy spare leaf, the layout at the slow corner must fail on the
# pins of that leaf, whatever the base tree gives. Held to its own list with
# one tree pin planted 10 ps lower, it must fail on that pin. With the base
# layout's parasitics, the spare clock nets must fail the annotation.
clock-slew-fault: scripts/clock_slew.tcl tests/cases/spef_scale_net.tcl
	rm -rf $(CLOCK_SLEW_FAULT_DIR)
	mkdir -p $(CLOCK_SLEW_FAULT_DIR)
	tclsh tests/cases/spef_scale_net.tcl $(CLOCK_SLEW_FAULT_SPEF_DIR)/slow_1p08V_125C.spef \
	  $(CLOCK_SLEW_FAULT_DIR)/heavy/slow_1p08V_125C.spef $(CLOCK_SLEW_FAULT_NET) $(CLOCK_SLEW_FAULT_FACTOR)
	! $(call clock_slew_run,$(BUILD),$(CLOCK_SLEW_FAULT_DIR)/heavy,slow,func,$(CLOCK_SLEW_FAULT_DIR)/func_slow,eco)
	grep "^clock_slew: FAIL func slow worst .* driven by $(CLOCK_SLEW_FAULT_DRIVER) (pins: eco), [0-9]* pins over the aim" \
	  $(CLOCK_SLEW_FAULT_DIR)/func_slow.log
	@echo "PASS clock slew fault: a spare clock leaf over the aim is caught"

	awk -F '\t' -v OFS='\t' '!planted && $$1 ~ /^clkbuf_/ { $$2 = sprintf("%.2f", $$2 - 10); planted = $$1 } \
	  { print } END { exit !planted }' $(CLOCK_SLEW_FAULT_DIR)/func_slow.tsv > $(CLOCK_SLEW_FAULT_DIR)/planted.tsv
	! $(call clock_slew_run,$(BUILD),$(CLOCK_SLEW_FAULT_SPEF_DIR),slow,func,$(CLOCK_SLEW_FAULT_DIR)/against,eco,$(CLOCK_SLEW_FAULT_DIR)/planted.tsv)
	grep "^clock_slew: FAIL func slow .*, 1 pins worse than $(CLOCK_SLEW_AGAINST_NAME)$$" $(CLOCK_SLEW_FAULT_DIR)/against.log
	@echo "PASS clock slew fault: a tree pin worse than the earlier layout is caught"

	! $(call clock_slew_run,$(BUILD),$(CLOCK_SLEW_FAULT_OLD_SPEF_DIR),slow,func,$(CLOCK_SLEW_FAULT_DIR)/annotation,eco)
	grep "^clock_slew: FAIL [1-9][0-9]* loaded drivers without parasitics" $(CLOCK_SLEW_FAULT_DIR)/annotation.log
	@echo "PASS clock slew fault: loaded drivers without parasitics are caught"
