# -----------------------------------------------------------------------------
# wrap.mk : event counter wrap bench on RTL and netlist
# -----------------------------------------------------------------------------

include tools/wrap.mk

COUNTER_WRAP_DIR     ?= $(BUILD)/wrap
COUNTER_WRAP_BENCH   := $(SOURCE_DIR)/tb/evb_wrap_tb.sv
COUNTER_WRAP_NETLIST ?= $(BUILD)/final/$(TOP).v

# Kit models: the SRAM macro and the standard cells
COUNTER_WRAP_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
COUNTER_WRAP_MODELS  := $(COUNTER_WRAP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                        $(COUNTER_WRAP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                        $(COUNTER_WRAP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                        $(COUNTER_WRAP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Patched RTL of the copy
COUNTER_WRAP_RTL     = $(SOURCE_FILES)

.PHONY: counter-wrap counter-wrap-netlist counter-wrap-fault

# =============================================================================
# One run
# =============================================================================

# $(1) sources, $(2) log. The run passes only on a last line of BENCH PASS.
define counter_wrap_run
	@test -n "$(WRAP_RUN)" || { echo "counter-wrap: FAIL, no simulator command in WRAP_RUN"; exit 1; }
	@for model in $(COUNTER_WRAP_MODELS) $(COUNTER_WRAP_BENCH); do \
	  test -f $$model || { echo "counter-wrap: FAIL, $$model is missing"; exit 1; }; \
	done
	@mkdir -p $(dir $(2))
	@echo "$(WRAP_RUN) $(COUNTER_WRAP_MODELS) $(1) $(COUNTER_WRAP_BENCH)" > $(2).cmd
	$(WRAP_RUN) $(COUNTER_WRAP_MODELS) $(1) $(COUNTER_WRAP_BENCH) > $(2) 2>&1 \
	  || { grep -m10 "MISMATCH\|rror" $(2); echo "counter-wrap: FAIL, the simulation of $(2) ended in error"; exit 1; }
	@tail -n 1 $(2) | grep -qx "BENCH PASS" \
	  || { grep -m10 "MISMATCH\|rror" $(2); echo "counter-wrap: FAIL, no BENCH PASS at the end of $(2)"; exit 1; }
	@grep "^summary" $(2)
endef

# =============================================================================
# RTL and netlist
# =============================================================================

counter-wrap: $(SOURCE_DESIGN)
	$(call counter_wrap_run,$(COUNTER_WRAP_RTL),$(COUNTER_WRAP_DIR)/rtl/run.log)

counter-wrap-netlist: $(SOURCE_DESIGN)
	@test -f $(COUNTER_WRAP_NETLIST) || { echo "counter-wrap-netlist: FAIL, no netlist at $(COUNTER_WRAP_NETLIST)"; exit 1; }
	@mkdir -p $(COUNTER_WRAP_DIR)/netlist
	sha256sum $(COUNTER_WRAP_NETLIST) > $(COUNTER_WRAP_DIR)/netlist/netlist.sha256
	$(call counter_wrap_run,$(SOURCE_DIR)/rtl/evb_pkg.sv $(COUNTER_WRAP_NETLIST),$(COUNTER_WRAP_DIR)/netlist/run.log)

# =============================================================================
# Fault cases
# =============================================================================

# The bench must fail on a copy of the patched RTL whose counter wraps from
# 65,534, and on one that an ECR restarts at 0.
COUNTER_WRAP_EARLY   := s/: event_count \+ 1\x27b1;/: (event_count == 16\x27hFFFE) ? 16\x27d0 : event_count + 1\x27b1;/
COUNTER_WRAP_ZERO    := s/mark_due \? 16\x27d1 :/mark_due ? 16\x27d0 :/

# $(1) name, $(2) substitution on evb_event_count.sv
define counter_wrap_fault
	rm -rf $(COUNTER_WRAP_DIR)/fault/$(1)
	mkdir -p $(COUNTER_WRAP_DIR)/fault/$(1)
	cp -r $(SOURCE_DIR)/rtl $(COUNTER_WRAP_DIR)/fault/$(1)/
	perl -pi -e '$(2)' $(COUNTER_WRAP_DIR)/fault/$(1)/rtl/evb_event_count.sv
	@! cmp -s $(SOURCE_DIR)/rtl/evb_event_count.sv $(COUNTER_WRAP_DIR)/fault/$(1)/rtl/evb_event_count.sv \
	  || { echo "counter-wrap-fault: FAIL, the $(1) fault was not planted"; exit 1; }
	@if $(MAKE) --no-print-directory counter-wrap \
	      COUNTER_WRAP_RTL="$(patsubst $(SOURCE_DIR)/%,$(COUNTER_WRAP_DIR)/fault/$(1)/%,$(COUNTER_WRAP_RTL))" \
	      COUNTER_WRAP_DIR=$(COUNTER_WRAP_DIR)/fault/$(1) > $(COUNTER_WRAP_DIR)/fault/$(1)/make.log 2>&1; then \
	  echo "counter-wrap-fault: FAIL, the bench passed the $(1) fault"; exit 1; \
	fi
	@grep -q "^MISMATCH.*EVENT_COUNT" $(COUNTER_WRAP_DIR)/fault/$(1)/rtl/run.log \
	  || { tail -5 $(COUNTER_WRAP_DIR)/fault/$(1)/make.log; echo "counter-wrap-fault: FAIL, the $(1) fault failed without a count mismatch"; exit 1; }
	@grep -m1 "^MISMATCH" $(COUNTER_WRAP_DIR)/fault/$(1)/rtl/run.log
endef

counter-wrap-fault: $(SOURCE_DESIGN)
	$(call counter_wrap_fault,early,$(COUNTER_WRAP_EARLY))
	$(call counter_wrap_fault,zero,$(COUNTER_WRAP_ZERO))
	@echo "PASS counter-wrap fault: an early wrap and a restart at 0 are caught"
