# -----------------------------------------------------------------------------
# equivalence.mk : equivalence of the last layout netlist with the RTL
# -----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
EQ_STAGE     ?= place
EQ_DIR       := $(BUILD)/eqcheck
EQ_NETLIST   := $(BUILD)/$(EQ_STAGE)/$(TOP).v
PARAMETERS   := $(if $(FIFO_DEPTH),-G FIFO_DEPTH=$(FIFO_DEPTH))
CLOCKS       := clk, bx_clk

equivalence: $(EQ_DIR)/in/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQUIVALENCE) --config in/job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi

# Reference from the RTL, without the scan outputs that the layout adds
$(EQ_DIR)/in/ref.v: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(SYNTHESIS_REF) --top $(TOP) $(foreach lib,$(LIB_SLOW),--lib $(lib)) $(PARAMETERS) \
	  --remove-port scan_out -o $@ --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

# A copy of the layout netlist with scan_out turned into internal wires
$(EQ_DIR)/in/net.v: $(EQ_NETLIST)
	@mkdir -p $(@D)
	perl -0pe 's/(module $(TOP) \([^;]*?),\s*scan_out(\s*\);)/$$1$$2/s; s/(module $(TOP) \([^;]*?)\bscan_out,\s*/$$1/s; s/^(\s*)output (\[\d+:\d+\] )?scan_out;/$$1wire $$2scan_out;/m' $< > $@

$(EQ_DIR)/in/job.yaml: $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/net.v $(SYNTH_DIR)/inputs.sha
	rm -rf $(EQ_DIR)/in/stages
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(LIB_SLOW))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; } > $@

comma := ,
.PHONY: equivalence
