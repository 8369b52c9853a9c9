# -----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and equivalence tools
# -----------------------------------------------------------------------------

THREADS ?= 8

# Synthesis
SYNTHESIS      := gatesyn
SYNTHESIS_RUN  := $(SYNTHESIS) tools/synth.tcl
SYNTHESIS_REF  := $(SYNTHESIS) ref

# Layout
LAYOUT         := laypnr
LAYOUT_RUN      = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit

# Repair of the routed layout, sourced by the flow's ECO stage
ROUTED_REPAIR  := tools/routed_repair.tcl
export ROUTED_REPAIR

# Hold repair of the spare steps' fix step
HOLD_REPAIR    := tools/hold_repair.tcl
export HOLD_REPAIR

# Arrival and required time at a port, for the check of the timing views
PORT_TIMING    := tools/port_timing.tcl

# Equivalence
EQUIVALENCE    := eqcheck

# Pictures and the hand-over to the sign-off command use the open tools.
VIEWER         := openroad
VIEWER_RUN      = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit

# Versions for the record
tool-versions:
	@$(SYNTHESIS) --version | head -1
	@$(LAYOUT) -version | head -1
	@$(EQUIVALENCE) --version | head -1
	@$(VIEWER) -version | head -1
	@klayout -v | head -1

.PHONY: tool-versions

# =============================================================================
# Four-state simulation of a netlist after reset
# =============================================================================

SIMULATOR      := poppy
XCHECK_NETLIST ?= $(BUILD)/place/$(TOP).v
XCHECK_DIR     := $(BUILD)/xcheck
XCHECK_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(MACRO).v
XCHECK_RUN      = $(SIMULATOR) sim -nospecify +define+FUNCTIONAL --top evb_xcheck_tb $(XCHECK_MODELS)

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_RUN) $(XCHECK_NETLIST) tests/xcheck/evb_xcheck_tb.sv > $(XCHECK_DIR)/run.log 2>&1 || true
	@grep -q "XCHECK PASS" $(XCHECK_DIR)/run.log || { grep -m5 "Error\|error\|XCHECK" $(XCHECK_DIR)/run.log; echo "xcheck: FAIL"; exit 1; }
	@grep "XCHECK PASS" $(XCHECK_DIR)/run.log

# The check must fail on a netlist whose flip-flops have lost their reset.
xcheck-fault:
	@mkdir -p $(XCHECK_DIR)/fault
	perl -pe 's/\.RESET_B\([^)]*\)/.RESET_B(1'"'"'b1)/g' $(XCHECK_NETLIST) > $(XCHECK_DIR)/fault/$(TOP).v
	@if $(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(XCHECK_DIR)/fault/$(TOP).v XCHECK_DIR=$(XCHECK_DIR)/fault > $(XCHECK_DIR)/fault/make.log 2>&1; then \
	  echo "xcheck-fault: the check passed a netlist without resets"; exit 1; \
	else \
	  echo "xcheck-fault: the check failed as it must"; \
	fi

.PHONY: xcheck xcheck-fault

# =============================================================================
# Testbench at another FIFO_DEPTH
# =============================================================================

# The bench's own define sets the model's depth and the design's parameter.
BENCH_DEPTH_RUN = $(SIMULATOR) sim -nospecify +define+FUNCTIONAL --threads 1 --build-threads 1 --top evb_tb

# =============================================================================
# Sustained-run measurement
# =============================================================================

MEASURE_RUN     = $(SIMULATOR) sim -nospecify +define+FUNCTIONAL $(addprefix +define+,$(MEASURE_DEFINES)) \
                  --threads 4 --build-threads 4 --top evb_measure_tb

