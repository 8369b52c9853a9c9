# -----------------------------------------------------------------------------
# eco1.mk : event counter ECO on the release 1.1 database
# -----------------------------------------------------------------------------

ECO1         := build/eco1
ECO1_SRC     := $(SOURCE_DIR)
ECO1_DESIGN  := $(SOURCE_DESIGN)

# Wrap of the event counter, in a bench of its own
include eco/wrap.mk

# =============================================================================
# Layout steps on the release 1.1 database
# =============================================================================

# Each step reads the database of the one before under build/eco1/<step>/
# and saves its own. The first starts from release 1.1's final database.
ECO1_STEPS   := logic place trees buffer route repair final
ECO1_BASE    := build/evb
ECO1_START   := $(ECO1_BASE)/final/$(TOP).odb
ECO1_PATCH   := $(ECO1)/patch.json
ECO1_COMMON  := eco/settings.tcl flow/settings.tcl flow/common.tcl $(SDC_FUNC) $(ECO1_BASE)/libraries.txt

$(ECO1)/patch.tcl: $(ECO1_PATCH) scripts/eco_patch_tcl.py
	python3 scripts/eco_patch_tcl.py $< $@

logic_ECO1_INPUTS := $(ECO1_START) eco/logic.tcl $(ECO1)/patch.tcl
trees_ECO1_INPUTS := $(ECO1)/place/$(TOP).odb eco/trees.tcl flow/planned_tree.tcl eco/legalize.tcl
place_ECO1_INPUTS := $(ECO1)/logic/$(TOP).odb eco/place.tcl eco/legalize.tcl
buffer_ECO1_INPUTS := $(ECO1)/trees/$(TOP).odb eco/buffer.tcl eco/legalize.tcl flow/timing.tcl
route_ECO1_INPUTS  := $(ECO1)/buffer/$(TOP).odb eco/route.tcl flow/timing.tcl
repair_ECO1_INPUTS := $(ECO1)/route/$(TOP).odb eco/repair.tcl flow/same_net_gaps.tcl flow/timing.tcl \
                      flow/clock_report.tcl
final_ECO1_INPUTS  := $(ECO1)/repair/$(TOP).odb eco/final.tcl

define eco1_rules
$(ECO1)/$(1)/inputs.sha: $$($(1)_ECO1_INPUTS) $(ECO1_COMMON) FORCE
	$$(call stamp,"eco1=$(1)")

$(ECO1)/$(1)/$(TOP).odb: $(ECO1)/$(1)/inputs.sha
	@echo "== eco1 $(1)"
	@rm -f $$@ $(ECO1)/$(1)/$(TOP).def
	@start=$$$$(date +%s); \
	STAGE=$(1) BUILD=$(ECO1) ECO_START=$(ECO1_START) ECO_PATCH=$(ECO1)/patch.tcl \
	  ECO_PREVIOUS=$$(notdir $$(patsubst %/,%,$$(dir $$(firstword $$($(1)_ECO1_INPUTS))))) \
	  $(LAYOUT_RUN) -log $(ECO1)/$(1)/run.log eco/$(1).tcl > /dev/null 2>&1 \
	  || { tail -40 $(ECO1)/$(1)/run.log; exit 1; }; \
	echo "eco1 $(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO1)/$(1)/runtime.txt

eco1-$(1): $(ECO1)/$(1)/$(TOP).odb
endef

$(foreach s,$(ECO1_STEPS),$(eval $(call eco1_rules,$(s))))

ECO1_GDS     := $(ECO1)/final/$(TOP).gds

$(ECO1_GDS): $(ECO1)/final/$(TOP).odb flow/gds_merge.py
	DEF_FILE=$(ECO1)/final/$(TOP).def GDS_FILE=$@ CELL_GDS="$(CELL_GDS)" \
	  klayout -zz -r flow/gds_merge.py > $(ECO1)/final/gds.log 2>&1 \
	  || { tail -20 $(ECO1)/final/gds.log; exit 1; }
	@tail -1 $(ECO1)/final/gds.log

eco1: $(ECO1_GDS)

.PHONY: eco1 $(addprefix eco1-,$(ECO1_STEPS))

# =============================================================================
# Build and sign-off of the ECO
# =============================================================================

ECO1_SIGNOFF_OUT ?= build/signoff_eco1
ECO1_FILES    = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))
ECO1_BENCH    = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO1_DESIGN))
# The checks take the ECO's final database as it stands (see eco2.mk).
ECO1_MAKE     = $(MAKE) --no-print-directory -o $(ECO1)/final/$(TOP).odb -o $(ECO1)/route/$(TOP).odb BUILD=$(ECO1) DESIGN_JSON=$(ECO1_DESIGN) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT)

# The patched sources are synthesized as release 1.1's were, and the patch
# is taken from that netlist and release 1.1's final one.
eco1-build:
	rm -rf $(ECO1)
	$(MAKE) sources
	$(ECO1_MAKE) synth
	$(MAKE) eco1-patch
	$(MAKE) eco1

# Placed cells of the ECO, counted through release 1.1's stages with the
# ECO's final layout in the last place. The goal is release 1.1's 48,215
# placed cells plus the goal of cells added (signoff/evb_eco1.toml).
ECO1_CELL_GOAL ?= 48949
ECO1_CELLS     := $(ECO1)/cells

eco1-cell-goal:
	rm -rf $(ECO1_CELLS)
	mkdir -p $(ECO1_CELLS)
	for stage in $(STAGES); do ln -s $(abspath $(ECO1_BASE))/$$stage $(ECO1_CELLS)/$$stage; done
	ln -s $(abspath $(ECO1_BASE))/synth $(ECO1_CELLS)/synth
	rm $(ECO1_CELLS)/final
	ln -s $(abspath $(ECO1))/final $(ECO1_CELLS)/final
	$(MAKE) --no-print-directory cell-goal CELL_BUILD=$(ECO1_CELLS) CELL_REPORT_DIR=$(ECO1)/cell_report \
	  CELL_GOAL=$(ECO1_CELL_GOAL)

# Sign-off of the ECO's layout, then the project's own checks on it. The
# checks run even when the sign-off command fails. The ECO has no floorplan
# database of its own, so utilization is taken from its placed DEF.
eco1-signoff:
	status=0; \
	$(MAKE) eco1-signoff-run SIGNOFF_THREADS=$(THREADS) || status=1; \
	$(MAKE) eco1-checks || status=1; \
	exit $$status

eco1-signoff-run:
	status=0; \
	signoff run signoff/evb_eco1.toml --out $(ECO1_SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > $(ECO1_SIGNOFF_OUT).log 2>&1 || status=1; \
	cat $(ECO1_SIGNOFF_OUT).log; exit $$status

eco1-checks:
	status=0; \
	$(MAKE) eco1-patch-check eco1-patch-check-fault || status=1; \
	$(ECO1_MAKE) clock-report SPEF_DIR=$(ECO1_SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) eco1-cell-goal || status=1; \
	$(ECO1_MAKE) power-report power-report-fault || status=1; \
	$(ECO1_MAKE) reset-report reset-report-fault SPEF_DIR=$(ECO1_SIGNOFF_OUT)/parasitics || status=1; \
	$(ECO1_MAKE) reset-assertion reset-assertion-fault SPEF_DIR=$(ECO1_SIGNOFF_OUT)/parasitics || status=1; \
	$(ECO1_MAKE) gap-check gap-check-fault || status=1; \
	$(ECO1_MAKE) reset-noise reset-noise-fault NOISE_SPEF_DIR=$(ECO1_SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) latency latency-fault LATENCY_RTL="$(ECO1_FILES)" LATENCY_DIR=$(ECO1)/latency || status=1; \
	$(MAKE) measure measure-netlist measure-fault MEASURE_RTL="$(ECO1_FILES)" MEASURE_TB="$(ECO1_BENCH)" \
	  MEASURE_NETLIST=$(ECO1)/final/$(TOP).v MEASURE_PACKAGE=$(ECO1_SRC)/rtl/evb_pkg.sv \
	  MEASURE_DIR=$(ECO1)/measure || status=1; \
	$(MAKE) check-floorplan CHECK_INPUTS="--def $(ECO1)/final/$(TOP).def --settings $(CHECK_SETTINGS)" || status=1; \
	$(MAKE) check-scan-chains CHECK_NETLIST=$(ECO1)/final/$(TOP).v CHECK_DIR=$(ECO1)/checks || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(ECO1)/final/$(TOP).v XCHECK_DIR=$(ECO1)/xcheck || status=1; \
	$(ECO1_MAKE) check-withdrawn || status=1; \
	$(ECO1_MAKE) handoff-views || status=1; \
	$(ECO1_MAKE) check-handoff-sdc check-handoff-sdc-fault check-abstract check-abstract-fault || status=1; \
	$(ECO1_MAKE) check-liberty check-liberty-fault || status=1; \
	$(MAKE) eco1-wrap eco1-wrap-netlist eco1-wrap-fault ECO1_WRAP_NETLIST=$(ECO1)/final/$(TOP).v || status=1; \
	exit $$status

.PHONY: eco1-build eco1-cell-goal eco1-signoff eco1-signoff-run eco1-checks

# Picture of the ECO's layout, the cells that release 1.1 lacks marked
doc/evb_eco1_layout.png: $(ECO1)/final/$(TOP).odb scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(ECO1)/final/$(TOP).def --lef $(CELL_LEF) $(MACRO_LEF) \
	  --scale 2.5 --new-against $(ECO1_BASE)/final/$(TOP).def --out $@

eco1-picture: doc/evb_eco1_layout.png

.PHONY: eco1-picture
