# -----------------------------------------------------------------------------
# cells.mk : cell accounting by unit and by layout stage
# -----------------------------------------------------------------------------

CELL_BUILD      ?= $(BUILD)
CELL_REPORT_DIR ?= $(CELL_BUILD)/final
CELL_FAULT_DIR  ?= build/cell_report/fault
CELL_STAGES     := synth $(STAGES)

.PHONY: cell-report cell-report-fault cell-goal cell-goal-fault

# Placed cells of the flow's final layout: release 1.1's goal of 48,600,
# scaled by the synthesized netlist's growth to release 2.0 (38,390 to
# 40,989 cells)
CELL_GOAL       ?= 51890

# One run per stage, each writing the inventory of its own database; the
# final run compares them and writes both reports.
cell_report_run = mkdir -p $(2) && for stage in $(CELL_STAGES); do \
	  STAGE=$$stage BUILD=$(1) CELL_REPORT_DIR=$(2) $(LAYOUT_RUN) -log $(2)/cells_$$stage.log \
	    flow/cell_report.tcl > /dev/null 2>&1 \
	    || { grep -h "cell_report" $(2)/cells_$$stage.log | tail -5; echo "cell-report: stage $$stage failed"; exit 1; }; \
	done

cell-report: $(CELL_BUILD)/final/$(TOP).odb flow/cell_report.tcl flow/common.tcl flow/settings.tcl
	@$(call cell_report_run,$(CELL_BUILD),$(CELL_REPORT_DIR))
	@cat $(CELL_REPORT_DIR)/cells_by_unit.rpt $(CELL_REPORT_DIR)/cells_by_stage.rpt

# The report must fail on a build that lacks a stage database, and on a
# netlist with a cell in no class (a latch).
cell-report-fault: $(CELL_BUILD)/final/$(TOP).odb flow/cell_report.tcl
	rm -rf $(CELL_FAULT_DIR)
	mkdir -p $(CELL_FAULT_DIR)/missing $(CELL_FAULT_DIR)/unknown/synth
	for stage in synth $(filter-out cts,$(STAGES)); do \
	  ln -s $(abspath $(CELL_BUILD))/$$stage $(CELL_FAULT_DIR)/missing/$$stage; \
	done
	if ( $(call cell_report_run,$(CELL_FAULT_DIR)/missing,$(CELL_FAULT_DIR)/missing/report) ) \
	    > $(CELL_FAULT_DIR)/missing.log 2>&1; then \
	  echo "cell-report-fault: the report passed a build without its clock tree stage"; exit 1; \
	fi
	grep "stage cts has no database" $(CELL_FAULT_DIR)/missing.log
	for stage in $(STAGES); do \
	  ln -s $(abspath $(CELL_BUILD))/$$stage $(CELL_FAULT_DIR)/unknown/$$stage; \
	done
	perl -pe 's/^endmodule/  sg13g2_dlhq_1 unclassed_latch ();\nendmodule/' $(CELL_BUILD)/synth/$(TOP).v \
	  > $(CELL_FAULT_DIR)/unknown/synth/$(TOP).v
	if ( $(call cell_report_run,$(CELL_FAULT_DIR)/unknown,$(CELL_FAULT_DIR)/unknown/report) ) \
	    > $(CELL_FAULT_DIR)/unknown.log 2>&1; then \
	  echo "cell-report-fault: the report passed a latch"; exit 1; \
	fi
	grep "unclassed_latch (sg13g2_dlhq_1)" $(CELL_FAULT_DIR)/unknown.log
	@echo "PASS cell report faults: a missing stage and a cell in no class are caught"

# The final column of the report against the goal
cell_goal_run = placed=$$(awk '/^Placed cells/ {print $$NF}' $(1)/cells_by_stage.rpt 2>/dev/null); \
	case "$$placed" in ''|*[!0-9]*) echo "cell-goal: FAIL no placed cell count in $(1)/cells_by_stage.rpt"; exit 1;; esac; \
	if [ $$placed -gt $(2) ]; then echo "cell-goal: FAIL $$placed placed cells, over the goal of $(2)"; exit 1; fi; \
	echo "cell-goal: PASS $$placed placed cells, within the goal of $(2)"

cell-goal: cell-report
	@$(call cell_goal_run,$(CELL_REPORT_DIR),$(CELL_GOAL))

# The goal check must fail on a goal under the count and on a report without
# its count.
cell-goal-fault: cell-report
	@if ( $(call cell_goal_run,$(CELL_REPORT_DIR),30000) ) > /dev/null 2>&1; then \
	  echo "cell-goal-fault: the check passed a goal of 30,000 cells"; exit 1; fi
	@mkdir -p $(CELL_FAULT_DIR)/goal && grep -v "^Placed cells" $(CELL_REPORT_DIR)/cells_by_stage.rpt \
	  > $(CELL_FAULT_DIR)/goal/cells_by_stage.rpt
	@if ( $(call cell_goal_run,$(CELL_FAULT_DIR)/goal,$(CELL_GOAL)) ) > /dev/null 2>&1; then \
	  echo "cell-goal-fault: the check passed a report without its count"; exit 1; fi
	@echo "PASS cell goal faults: a goal under the count and a missing count are caught"
