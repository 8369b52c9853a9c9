# -----------------------------------------------------------------------------
# measure.mk : read latency and event rate on the sustained run
# -----------------------------------------------------------------------------

MEASURE_DIR      := build/measure
MEASURE_BENCH    := tests/measure/evb_measure_tb.sv
MEASURE_REPORT   := tclsh tests/measure/measure_report.tcl
MEASURE_RTL      ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
MEASURE_TB       ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
MEASURE_NETLIST  ?= build/evb/final/evb.v
MEASURE_PACKAGE  ?= $(filter %/evb_pkg.sv,$(RTL_FILES))

# Workload seed, and the output stalls of the second run: out_ready low in a
# random MEASURE_STALL_PERCENT of the cycles
MEASURE_SEED          ?= 1
MEASURE_STALL_PERCENT ?= 10
MEASURE_STALL_SEED    ?= 1

# Kit models: the SRAM macro and the standard cells
MEASURE_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEASURE_MODELS   := $(MEASURE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    $(MEASURE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(MEASURE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(MEASURE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

MEASURE_ARGS      = +test=workload +seed=$(MEASURE_SEED) +stall_seed=$(MEASURE_STALL_SEED)

# The simulator command comes from the tool settings, with the bench's
# defines in MEASURE_DEFINES.
MEASURE_DEFINES  ?=

# One run: $(1) sources, $(2) stall percent, $(3) log
define measure_run
	$(MEASURE_RUN) $(MEASURE_MODELS) $(1) $(MEASURE_BENCH) $(MEASURE_ARGS) +stall_percent=$(2) \
	  > $(3) 2>&1 || { tail -20 $(3); echo "measure: FAIL, the simulation of $(3) ended in error"; exit 1; }
endef

define measure_inputs
	@test -n "$(MEASURE_RUN)" || { echo "measure: FAIL, no simulator command in MEASURE_RUN"; exit 1; }
	@for model in $(MEASURE_MODELS); do \
	  test -f $$model || { echo "measure: FAIL, kit model $$model is missing"; exit 1; }; \
	done
endef

.PHONY: measure measure-netlist measure-fault measure-fault-late measure-fault-missing

# =============================================================================
# RTL
# =============================================================================

measure:
	$(measure_inputs)
	@mkdir -p $(MEASURE_DIR)/rtl
	$(call measure_run,$(MEASURE_RTL) $(MEASURE_TB),0,$(MEASURE_DIR)/rtl/stalls_off.log)
	$(call measure_run,$(MEASURE_RTL) $(MEASURE_TB),$(MEASURE_STALL_PERCENT),$(MEASURE_DIR)/rtl/stalls_on.log)
	$(MEASURE_REPORT) $(MEASURE_DIR)/rtl/measure.rpt $(MEASURE_DIR)/rtl/stalls_off.log $(MEASURE_DIR)/rtl/stalls_on.log

# =============================================================================
# Final netlist
# =============================================================================

# The flat netlist keeps the request registers of the readout under their
# RTL names, so the monitor watches the same two registers and the ports.
measure-netlist: MEASURE_DEFINES = MEASURE_NETLIST
measure-netlist:
	$(measure_inputs)
	@test -f $(MEASURE_NETLIST) || { echo "measure-netlist: FAIL, no netlist at $(MEASURE_NETLIST)"; exit 1; }
	@for register in 'stage_read[0]' 'stage_record[0]'; do \
	  grep -qF ".Q(\\u_readout.$$register )" $(MEASURE_NETLIST) || \
	    { echo "measure-netlist: FAIL, no register output u_readout.$$register in $(MEASURE_NETLIST)"; exit 1; }; \
	done
	@mkdir -p $(MEASURE_DIR)/netlist
	sha256sum $(MEASURE_NETLIST) > $(MEASURE_DIR)/netlist/netlist.sha256
	$(call measure_run,$(MEASURE_PACKAGE) $(MEASURE_NETLIST) $(MEASURE_TB),0,$(MEASURE_DIR)/netlist/stalls_off.log)
	$(call measure_run,$(MEASURE_PACKAGE) $(MEASURE_NETLIST) $(MEASURE_TB),$(MEASURE_STALL_PERCENT),$(MEASURE_DIR)/netlist/stalls_on.log)
	$(MEASURE_REPORT) $(MEASURE_DIR)/netlist/measure.rpt $(MEASURE_DIR)/netlist/stalls_off.log \
	  $(MEASURE_DIR)/netlist/stalls_on.log

# =============================================================================
# Fault cases
# =============================================================================

# The report must fail when the monitor sees every word a cycle late, and
# when a line of the bench's report is missing.
measure-fault: measure-fault-late measure-fault-missing
	@echo "PASS measure fault: a late monitor and a missing report line are caught"

measure-fault-late: MEASURE_DEFINES = MEASURE_LATE
measure-fault-late:
	$(measure_inputs)
	@mkdir -p $(MEASURE_DIR)/fault
	$(call measure_run,$(MEASURE_RTL) $(MEASURE_TB),0,$(MEASURE_DIR)/fault/late.log)
	! $(MEASURE_REPORT) $(MEASURE_DIR)/fault/late.rpt $(MEASURE_DIR)/fault/late.log > /dev/null
	grep "^MEASURE FAIL late.log: offered latency 6 cycles against the limit" $(MEASURE_DIR)/fault/late.rpt

measure-fault-missing:
	$(measure_inputs)
	@mkdir -p $(MEASURE_DIR)/fault
	$(call measure_run,$(MEASURE_RTL) $(MEASURE_TB),0,$(MEASURE_DIR)/fault/complete.log)
	grep -v "^MEASURE rate " $(MEASURE_DIR)/fault/complete.log > $(MEASURE_DIR)/fault/missing.log
	! $(MEASURE_REPORT) $(MEASURE_DIR)/fault/missing.rpt $(MEASURE_DIR)/fault/missing.log > /dev/null
	grep "^MEASURE FAIL missing.log: missing report lines" $(MEASURE_DIR)/fault/missing.rpt
