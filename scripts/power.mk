# -----------------------------------------------------------------------------
# power.mk : sign-off power by unit and cell kind
# -----------------------------------------------------------------------------

POWER_SIGNOFF_DIR ?= $(SIGNOFF_OUT)
POWER_REPORT_DIR  ?= $(BUILD)/power_report
POWER_FAULT_DIR   ?= $(POWER_REPORT_DIR)/fault
POWER_TABLE       := power/instances.tsv
POWER_REPORT       = python3 scripts/power_report.py --macro $(MACRO) --clock-gate $(CLOCK_GATE)

.PHONY: power-report power-report-fault

power-report: scripts/power_report.py
	@$(POWER_REPORT) --signoff $(POWER_SIGNOFF_DIR) --out $(POWER_REPORT_DIR)

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# Each case is a copy of the sign-off output with one fault in its table of
# instances, and the report must stop on it with the message of that fault.
POWER_FAULTS := missing short cut field unknown

power_fault_run = if $(POWER_REPORT) --signoff $(POWER_FAULT_DIR)/$(1) --out $(POWER_FAULT_DIR)/$(1)/report \
	    > $(POWER_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "power-report-fault: the report passed $(2)"; exit 1; \
	fi; \
	grep "power-report: FAIL .*$(3)" $(POWER_FAULT_DIR)/$(1).log

power-report-fault: scripts/power_report.py
	test -f $(POWER_SIGNOFF_DIR)/$(POWER_TABLE) \
	  || { echo "power-report-fault: FAIL no table $(POWER_SIGNOFF_DIR)/$(POWER_TABLE)"; exit 1; }
	rm -rf $(POWER_FAULT_DIR)
	for case in $(POWER_FAULTS); do \
	  mkdir -p $(POWER_FAULT_DIR)/$$case/power; \
	  ln -s $(abspath $(POWER_SIGNOFF_DIR))/report.json $(abspath $(POWER_SIGNOFF_DIR))/activity \
	    $(POWER_FAULT_DIR)/$$case/; \
	done
	head -n -1000 $(POWER_SIGNOFF_DIR)/$(POWER_TABLE) > $(POWER_FAULT_DIR)/short/$(POWER_TABLE)
	head -c -40 $(POWER_SIGNOFF_DIR)/$(POWER_TABLE) > $(POWER_FAULT_DIR)/cut/$(POWER_TABLE)
	perl -pe 's/[^\t]+$$/2.5e-6W\n/ if /\tsg13g2_sdfrbpq_1\t/ && !$$done++' \
	  $(POWER_SIGNOFF_DIR)/$(POWER_TABLE) > $(POWER_FAULT_DIR)/field/$(POWER_TABLE)
	cp $(POWER_SIGNOFF_DIR)/$(POWER_TABLE) $(POWER_FAULT_DIR)/unknown/$(POWER_TABLE)
	printf 'u_fifo[0].unclassed_latch\tsg13g2_dlhq_1\t0.0\t0.0\t0.0\t0.0\n' >> $(POWER_FAULT_DIR)/unknown/$(POWER_TABLE)
	$(call power_fault_run,missing,a sign-off output without its table,instances.tsv is missing)
	$(call power_fault_run,short,a table without its last 1000 rows,does not add up)
	$(call power_fault_run,cut,a table cut inside its last row,ends inside a row)
	$(call power_fault_run,field,a row with a unit in its total,unparsed figure '2.5e-6W')
	$(call power_fault_run,unknown,a latch,unclassed_latch (sg13g2_dlhq_1))
	rm -f $(foreach case,short cut field unknown,$(POWER_FAULT_DIR)/$(case)/$(POWER_TABLE))
	@echo "PASS power report faults: a missing, short, cut or corrupt table and a cell in no class are caught"
