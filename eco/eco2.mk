# -----------------------------------------------------------------------------
# eco2.mk : spare-cell steps on the flow's final database
# -----------------------------------------------------------------------------

ECO2         ?= build/eco2
ECO2_STEPS   := spares trees buffer route repair fix final
ECO2_BASE    := build/evb
ECO2_START   := $(ECO2_BASE)/final/$(TOP).odb
ECO2_COMMON  := eco/eco2/settings.tcl eco/eco2/arrivals.tcl eco/legalize.tcl flow/settings.tcl flow/common.tcl \
                $(SDC_FUNC) $(ECO2_BASE)/libraries.txt

# =============================================================================
# Layout steps on the flow's final database
# =============================================================================

# Each step reads the database of the one before under build/eco2/<step>/
# and saves its own. The first starts from the final database of the flow's
# stages in build/evb.
spares_ECO2_INPUTS := $(ECO2_START) eco/eco2/spares.tcl
trees_ECO2_INPUTS  := $(ECO2)/spares/$(TOP).odb eco/eco2/trees.tcl flow/planned_tree.tcl
buffer_ECO2_INPUTS := $(ECO2)/trees/$(TOP).odb eco/eco2/buffer.tcl flow/timing.tcl
route_ECO2_INPUTS  := $(ECO2)/buffer/$(TOP).odb eco/eco2/route.tcl flow/timing.tcl
repair_ECO2_INPUTS := $(ECO2)/route/$(TOP).odb eco/eco2/repair.tcl flow/same_net_gaps.tcl flow/timing.tcl \
                      flow/clock_report.tcl
fix_ECO2_INPUTS    := $(ECO2)/repair/$(TOP).odb eco/eco2/fix.tcl $(ECO2)/timing/done flow/same_net_gaps.tcl \
                      $(HOLD_REPAIR)
final_ECO2_INPUTS  := $(ECO2)/fix/$(TOP).odb eco/final.tcl

define eco2_rules
$(ECO2)/$(1)/inputs.sha: $$($(1)_ECO2_INPUTS) $(ECO2_COMMON) FORCE
	$$(call stamp,"eco2=$(1)")

$(ECO2)/$(1)/$(TOP).odb: $(ECO2)/$(1)/inputs.sha
	@echo "== eco2 $(1)"
	@rm -f $$@ $(ECO2)/$(1)/$(TOP).def
	@start=$$$$(date +%s); \
	STAGE=$(1) BUILD=$(ECO2) ECO_START=$(ECO2_START) ECO_TIMING=$(ECO2)/timing \
	  ECO_PREVIOUS=$$(notdir $$(patsubst %/,%,$$(dir $$(firstword $$($(1)_ECO2_INPUTS))))) \
	  $(LAYOUT_RUN) -log $(ECO2)/$(1)/run.log $$(word 2,$$($(1)_ECO2_INPUTS)) > /dev/null 2>&1 \
	  || { tail -40 $(ECO2)/$(1)/run.log; exit 1; }; \
	echo "eco2 $(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO2)/$(1)/runtime.txt

eco2-$(1): $(ECO2)/$(1)/$(TOP).odb
endef

$(foreach s,$(ECO2_STEPS),$(eval $(call eco2_rules,$(s))))

# Sign-off's timing of the repaired layout, whose parasitics and constraints
# the fix step reads. Its hold may fail, which is what the fix step repairs,
# so only the views it leaves are required.
ECO2_TIMING_VIEWS := $(ECO2)/timing/parasitics/fast_1p32V_m40C.spef \
                     $(ECO2)/timing/timing/func/fast_1p32V_m40C/effective.sdc

$(ECO2)/timing/done: $(ECO2)/repair/$(TOP).odb
	@echo "== eco2 timing"
	rm -rf $(ECO2)/timing
	signoff run signoff/evb_eco2.toml -D build=$(ECO2) -D stage=repair --only parasitics,slack --out $(ECO2)/timing \
	  -j $(THREADS) > $(ECO2)/timing.log 2>&1 || true
	@tail -8 $(ECO2)/timing.log
	ls $(ECO2_TIMING_VIEWS) > /dev/null
	sha256sum $(ECO2_TIMING_VIEWS) > $@

ECO2_GDS     := $(ECO2)/final/$(TOP).gds

# The DEF writer can list a branch ahead of the wire that it starts on, and
# sign-off's reading of the DEF then splits that net for extraction. The
# final DEF's wires are put in order from the branch points before the merge,
# with every shape unchanged.
$(ECO2_GDS): $(ECO2)/final/$(TOP).odb flow/gds_merge.py scripts/def_wire_order.py
	python3 scripts/def_wire_order.py $(ECO2)/final/$(TOP).def
	DEF_FILE=$(ECO2)/final/$(TOP).def GDS_FILE=$@ CELL_GDS="$(CELL_GDS)" \
	  klayout -zz -r flow/gds_merge.py > $(ECO2)/final/gds.log 2>&1 \
	  || { tail -20 $(ECO2)/final/gds.log; exit 1; }
	@tail -1 $(ECO2)/final/gds.log

eco2: $(ECO2_GDS)

.PHONY: eco2 $(addprefix eco2-,$(ECO2_STEPS))

# =============================================================================
# Build and sign-off of the ECO
# =============================================================================

ECO2_SIGNOFF_OUT ?= build/signoff_eco2
# The checks take the ECO's routed and final databases as they stand. Its
# step names share paths with the flow's stages under BUILD, so make must
# not try to rebuild them through those stages.
ECO2_MAKE     = $(MAKE) --no-print-directory -o $(ECO2)/final/$(TOP).odb -o $(ECO2)/route/$(TOP).odb BUILD=$(ECO2) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT)

# The spare cells change no logic: the patched sources, their synthesis in
# build/evb and their bench stand for the release.
eco2-build:
	rm -rf $(ECO2)
	$(MAKE) eco2

# Placed cells of the release, counted through the flow's stages with the
# spare steps' final layout in the last place. The goal is the base
# layout's goal plus the goal of cells added (signoff/evb_eco2.toml).
ECO2_CELL_GOAL ?= 58163
ECO2_CELLS     := $(ECO2)/cells

eco2-cell-goal:
	rm -rf $(ECO2_CELLS)
	mkdir -p $(ECO2_CELLS)
	for stage in $(STAGES); do ln -s $(abspath $(ECO2_BASE))/$$stage $(ECO2_CELLS)/$$stage; done
	ln -s $(abspath $(ECO2_BASE))/synth $(ECO2_CELLS)/synth
	rm $(ECO2_CELLS)/final
	ln -s $(abspath $(ECO2))/final $(ECO2_CELLS)/final
	$(MAKE) --no-print-directory cell-goal CELL_BUILD=$(ECO2_CELLS) CELL_REPORT_DIR=$(ECO2)/cell_report \
	  CELL_GOAL=$(ECO2_CELL_GOAL)

eco2-signoff:
	status=0; \
	$(MAKE) eco2-signoff-run SIGNOFF_THREADS=$(THREADS) || status=1; \
	$(MAKE) eco2-checks || status=1; \
	exit $$status

eco2-signoff-run:
	status=0; \
	signoff run signoff/evb_eco2.toml --out $(ECO2_SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > $(ECO2_SIGNOFF_OUT).log 2>&1 || status=1; \
	cat $(ECO2_SIGNOFF_OUT).log; exit $$status

# The clock slew binds the pins on and below the spare steps' clock cells,
# the base layout's tree being listed in signoff/pending.
eco2-checks:
	status=0; \
	$(MAKE) spare-reach spare-reach-fault || status=1; \
	$(ECO2_MAKE) clock-report SPEF_DIR=$(ECO2_SIGNOFF_OUT)/parasitics || status=1; \
	$(ECO2_MAKE) clock-slew CLOCK_SLEW_PINS=eco SPEF_DIR=$(ECO2_SIGNOFF_OUT)/parasitics || status=1; \
	$(ECO2_MAKE) clock-slew-fault || status=1; \
	$(MAKE) eco2-cell-goal || status=1; \
	$(ECO2_MAKE) power-report power-report-fault || status=1; \
	$(ECO2_MAKE) reset-report reset-report-fault SPEF_DIR=$(ECO2_SIGNOFF_OUT)/parasitics || status=1; \
	$(ECO2_MAKE) reset-assertion reset-assertion-fault SPEF_DIR=$(ECO2_SIGNOFF_OUT)/parasitics || status=1; \
	$(ECO2_MAKE) gap-check gap-check-fault || status=1; \
	$(ECO2_MAKE) reset-noise reset-noise-fault NOISE_SPEF_DIR=$(ECO2_SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) latency latency-fault LATENCY_DIR=$(ECO2)/latency || status=1; \
	$(MAKE) measure measure-netlist measure-fault MEASURE_NETLIST=$(ECO2)/final/$(TOP).v \
	  MEASURE_DIR=$(ECO2)/measure || status=1; \
	$(MAKE) check-floorplan CHECK_INPUTS="--def $(ECO2)/final/$(TOP).def --settings $(CHECK_SETTINGS) --pool '^(spare_|eco2_clock_[0-9])'" || status=1; \
	$(MAKE) check-scan-chains CHECK_NETLIST=$(ECO2)/final/$(TOP).v CHECK_DIR=$(ECO2)/checks || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(ECO2)/final/$(TOP).v XCHECK_DIR=$(ECO2)/xcheck || status=1; \
	$(ECO2_MAKE) check-withdrawn || status=1; \
	$(ECO2_MAKE) handoff-views || status=1; \
	$(ECO2_MAKE) check-handoff-sdc check-handoff-sdc-fault check-abstract check-abstract-fault check-annotation-fault || status=1; \
	$(ECO2_MAKE) check-liberty check-liberty-fault || status=1; \
	$(MAKE) counter-wrap-netlist COUNTER_WRAP_NETLIST=$(ECO2)/final/$(TOP).v COUNTER_WRAP_DIR=$(ECO2)/wrap || status=1; \
	exit $$status

.PHONY: eco2-build eco2-cell-goal eco2-signoff eco2-signoff-run eco2-checks

# Picture of the release's layout, the cells that the base layout lacks marked
doc/evb_eco2_layout.png: $(ECO2)/final/$(TOP).odb scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(ECO2)/final/$(TOP).def --lef $(CELL_LEF) $(MACRO_LEF) \
	  --scale 2.5 --new-against $(ECO2_BASE)/final/$(TOP).def --out $@

eco2-picture: doc/evb_eco2_layout.png

.PHONY: eco2-picture
