# -----------------------------------------------------------------------------
# wrap.mk : event counter wrap bench on RTL and netlist
# -----------------------------------------------------------------------------

include tools/wrap.mk

ECO1_WRAP_DIR     ?= $(ECO1)/wrap
ECO1_WRAP_BENCH   := $(ECO1_SRC)/tb/evb_wrap_tb.sv
ECO1_WRAP_NETLIST ?= $(ECO1)/synth/evb.v

# Kit models: the SRAM macro and the standard cells
ECO1_WRAP_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO1_WRAP_MODELS  := $(ECO1_WRAP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                     $(ECO1_WRAP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(ECO1_WRAP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(ECO1_WRAP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Patched RTL, read from the copy's design file once it is made
ECO1_WRAP_RTL      = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))

.PHONY: eco1-wrap eco1-wrap-netlist eco1-wrap-fault

# =============================================================================
# One run
# =============================================================================

# $(1) sources, $(2) log. The run passes only on a last line of BENCH PASS.
define eco1_wrap_run
	@test -n "$(WRAP_RUN)" || { echo "eco1-wrap: FAIL, no simulator command in WRAP_RUN"; exit 1; }
	@for model in $(ECO1_WRAP_MODELS) $(ECO1_WRAP_BENCH); do \
	  test -f $$model || { echo "eco1-wrap: FAIL, $$model is missing"; exit 1; }; \
	done
	@mkdir -p $(dir $(2))
	@echo "$(WRAP_RUN) $(ECO1_WRAP_MODELS) $(1) $(ECO1_WRAP_BENCH)" > $(2).cmd
	$(WRAP_RUN) $(ECO1_WRAP_MODELS) $(1) $(ECO1_WRAP_BENCH) > $(2) 2>&1 \
	  || { grep -m10 "MISMATCH\|rror" $(2); echo "eco1-wrap: FAIL, the simulation of $(2) ended in error"; exit 1; }
	@tail -n 1 $(2) | grep -qx "BENCH PASS" \
	  || { grep -m10 "MISMATCH\|rror" $(2); echo "eco1-wrap: FAIL, no BENCH PASS at the end of $(2)"; exit 1; }
	@grep "^summary" $(2)
endef

# =============================================================================
# RTL and netlist
# =============================================================================

eco1-wrap: $(ECO1_DESIGN)
	$(call eco1_wrap_run,$(ECO1_WRAP_RTL),$(ECO1_WRAP_DIR)/rtl/run.log)

eco1-wrap-netlist: $(ECO1_DESIGN)
	@test -f $(ECO1_WRAP_NETLIST) || { echo "eco1-wrap-netlist: FAIL, no netlist at $(ECO1_WRAP_NETLIST)"; exit 1; }
	@mkdir -p $(ECO1_WRAP_DIR)/netlist
	sha256sum $(ECO1_WRAP_NETLIST) > $(ECO1_WRAP_DIR)/netlist/netlist.sha256
	$(call eco1_wrap_run,$(ECO1_SRC)/rtl/evb_pkg.sv $(ECO1_WRAP_NETLIST),$(ECO1_WRAP_DIR)/netlist/run.log)

# =============================================================================
# Fault cases
# =============================================================================

# The bench must fail on a copy of the patched RTL whose counter wraps from
# 65,534, and on one that an ECR restarts at 0.
ECO1_WRAP_EARLY := s/: event_count \+ 1\x27b1;/: (event_count == 16\x27hFFFE) ? 16\x27d0 : event_count + 1\x27b1;/
ECO1_WRAP_ZERO  := s/mark_due \? 16\x27d1 :/mark_due ? 16\x27d0 :/

# $(1) name, $(2) substitution on evb_event_count.sv
define eco1_wrap_fault
	rm -rf $(ECO1_WRAP_DIR)/fault/$(1)
	mkdir -p $(ECO1_WRAP_DIR)/fault/$(1)
	cp -r $(ECO1_SRC)/rtl $(ECO1_WRAP_DIR)/fault/$(1)/
	perl -pi -e '$(2)' $(ECO1_WRAP_DIR)/fault/$(1)/rtl/evb_event_count.sv
	@! cmp -s $(ECO1_SRC)/rtl/evb_event_count.sv $(ECO1_WRAP_DIR)/fault/$(1)/rtl/evb_event_count.sv \
	  || { echo "eco1-wrap-fault: FAIL, the $(1) fault was not planted"; exit 1; }
	@if $(MAKE) --no-print-directory eco1-wrap \
	      ECO1_WRAP_RTL="$(patsubst $(ECO1_SRC)/%,$(ECO1_WRAP_DIR)/fault/$(1)/%,$(ECO1_WRAP_RTL))" \
	      ECO1_WRAP_DIR=$(ECO1_WRAP_DIR)/fault/$(1) > $(ECO1_WRAP_DIR)/fault/$(1)/make.log 2>&1; then \
	  echo "eco1-wrap-fault: FAIL, the bench passed the $(1) fault"; exit 1; \
	fi
	@grep -q "^MISMATCH.*EVENT_COUNT" $(ECO1_WRAP_DIR)/fault/$(1)/rtl/run.log \
	  || { tail -5 $(ECO1_WRAP_DIR)/fault/$(1)/make.log; echo "eco1-wrap-fault: FAIL, the $(1) fault failed without a count mismatch"; exit 1; }
	@grep -m1 "^MISMATCH" $(ECO1_WRAP_DIR)/fault/$(1)/rtl/run.log
endef

eco1-wrap-fault: $(ECO1_DESIGN)
	$(call eco1_wrap_fault,early,$(ECO1_WRAP_EARLY))
	$(call eco1_wrap_fault,zero,$(ECO1_WRAP_ZERO))
	@echo "PASS eco1-wrap fault: an early wrap and a restart at 0 are caught"
