# -----------------------------------------------------------------------------
# reset_assertion.mk : rst_n's assertion delay on the final layout
# -----------------------------------------------------------------------------

ASSERTION_SPEF   = $(SPEF_DIR)/slow_1p08V_125C.spef
ASSERTION_REPORT = $(BUILD)/final/reset_assertion.rpt
ASSERTION_FAULT  = $(BUILD)/checks/reset_assertion_fault

# The fault case loads the root net of the clk reset tree twenty times over.
ASSERTION_FAULT_NET    ?= reset_tree_0_3_0_net
ASSERTION_FAULT_FACTOR ?= 20

assertion_run = BUILD=$(BUILD) ASSERTION_SPEF=$(1) ASSERTION_REPORT=$(2).rpt \
	$(LAYOUT_RUN) -log $(2).log scripts/reset_assertion.tcl > /dev/null 2>&1

.PHONY: reset-assertion reset-assertion-fault

reset-assertion: $(BUILD)/final/$(TOP).odb scripts/reset_assertion.tcl flow/annotation.tcl
	@test -n "$(SPEF_DIR)" || { echo "reset_assertion: FAIL no parasitics named (SPEF_DIR)"; exit 1; }
	@rm -f $(ASSERTION_REPORT) $(basename $(ASSERTION_REPORT)).log
	$(call assertion_run,$(ASSERTION_SPEF),$(basename $(ASSERTION_REPORT))) \
	  || { grep -h "reset_assertion\|Error" $(basename $(ASSERTION_REPORT)).log | tail -3; exit 1; }
	@grep "^reset_assertion: PASS" $(basename $(ASSERTION_REPORT)).log
	@cat $(ASSERTION_REPORT)

reset-assertion-fault: $(BUILD)/final/$(TOP).odb scripts/reset_assertion.tcl tests/cases/spef_scale_net.tcl
	rm -rf $(ASSERTION_FAULT)
	mkdir -p $(ASSERTION_FAULT)
	tclsh tests/cases/spef_scale_net.tcl $(ASSERTION_SPEF) $(ASSERTION_FAULT)/slow_1p08V_125C.spef \
	  $(ASSERTION_FAULT_NET) $(ASSERTION_FAULT_FACTOR)
	! $(call assertion_run,$(ASSERTION_FAULT)/slow_1p08V_125C.spef,$(ASSERTION_FAULT)/check)
	grep "^reset_assertion: FAIL [1-9][0-9]* registers and [0-9]* output ports over " $(ASSERTION_FAULT)/check.log
	@echo "PASS reset assertion fault: a heavy root net of the reset tree is caught"
