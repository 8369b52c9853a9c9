# -----------------------------------------------------------------------------
# noise.mk : coupled noise on the nets ahead of clear pins
# -----------------------------------------------------------------------------

# laypnr gathers couplings and aggressor slews from the final layout at each
# corner, ngspice derives the clear pins' margins and the drivers' holding
# strength from the kit, and scripts/reset_noise.py adds up the peak dips.
# NOISE_SPEF_DIR defaults to the sign-off run's own parasitics.
NOISE_ODB       ?= $(BUILD)/final/$(TOP).odb
NOISE_SPEF_DIR  ?= $(SIGNOFF_OUT)/parasitics
NOISE_DIR       ?= $(BUILD)/noise
NOISE_CORNERS   ?= slow typ fast
NOISE_SPEF_slow := slow_1p08V_125C.spef
NOISE_SPEF_typ  := typ_1p20V_25C.spef
NOISE_SPEF_fast := fast_1p32V_m40C.spef

# One corner as shell commands: corner, parasitics folder, output folder.
# Each step that fails sets status, so that every corner is reported.
define noise_corner
mkdir -p $(3); \
if NOISE_CORNER=$(1) NOISE_ODB=$(NOISE_ODB) NOISE_SPEF=$(2)/$(NOISE_SPEF_$(1)) NOISE_DUMP=$(3)/$(1).dump \
     $(LAYOUT_RUN) -log $(3)/$(1).log tools/reset_noise.tcl > /dev/null 2>&1 \
   && python3 scripts/reset_noise.py margins --corner $(1) --dump $(3)/$(1).dump --out $(3)/$(1)_margins.json \
   && python3 scripts/reset_noise.py check --dump $(3)/$(1).dump --spef $(2)/$(NOISE_SPEF_$(1)) \
        --margins $(3)/$(1)_margins.json --layout $(NOISE_ODB) --report $(3)/$(1).rpt; then :; \
else \
  grep -h "reset_noise: FAIL\|^Error" $(3)/$(1).log 2>/dev/null | head -5 || true; \
  echo "reset_noise: FAIL at the $(1) corner"; status=1; \
fi;
endef

reset-noise:
	@start=$$(date +%s); status=0; \
	$(foreach c,$(NOISE_CORNERS),$(call noise_corner,$(c),$(NOISE_SPEF_DIR),$(NOISE_DIR))) \
	echo "reset-noise: $$(( $$(date +%s) - start )) s" | tee $(NOISE_DIR)/runtime.txt; \
	exit $$status

# A copy of the slow parasitics with 150 fF from a leaf of the reset tree to
# a clock net must fail, on that net.
NOISE_FAULT_DIR := $(NOISE_DIR)/fault

reset-noise-fault:
	@mkdir -p $(NOISE_FAULT_DIR)/parasitics
	python3 scripts/reset_noise.py plant --spef $(NOISE_SPEF_DIR)/$(NOISE_SPEF_slow) \
	  --victim reset_tree_0_0_0_net --aggressor clknet_leaf_ --femtofarads 150 \
	  --out $(NOISE_FAULT_DIR)/parasitics/$(NOISE_SPEF_slow)
	@status=0; $(call noise_corner,slow,$(NOISE_FAULT_DIR)/parasitics,$(NOISE_FAULT_DIR)) \
	if [ $$status = 0 ]; then echo "reset-noise-fault: the check passed the planted coupling"; exit 1; fi
	grep "^FAIL net reset_tree_0_0_0_net peaks at" $(NOISE_FAULT_DIR)/slow.rpt
	@echo "PASS noise fault: the planted coupling is caught"

.PHONY: reset-noise reset-noise-fault
