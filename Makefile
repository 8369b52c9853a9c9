# -----------------------------------------------------------------------------
# Makefile : build, lay out and check the evb event builder
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:

# =============================================================================
# Design and kit
# =============================================================================

include eco/source.mk

DESIGN_JSON  ?= $(SOURCE_DESIGN)
TOP          := evb
RTL_FILES    := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FIFO_DEPTH   ?=

PLATFORM     := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO        := RM_IHPSG13_1P_256x64_c2_bm_bist
WITHDRAWN    := RM_IHPSG13_1P_512x64_c2_bm_bist
CLOCK_GATE   := sg13g2_slgcp_1
CLOCK_GATE_WRAPPER := evb_clock_gate
SCAN_FLOP    := sg13g2_sdfrbpq_1

TECH_LEF     := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM)/lef/sg13g2_stdcell.lef
MACRO_LEF    := $(PLATFORM)/lef/$(MACRO).lef
LIB_SLOW     := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/$(MACRO)_slow_1p08V_125C.lib
LIB_TYP      := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib   $(PLATFORM)/lib/$(MACRO)_typ_1p20V_25C.lib
LIB_FAST     := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM)/lib/$(MACRO)_fast_1p32V_m55C.lib
LIBRARIES    := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST)

# Flops other than the Q-only reset flop, latches, the inferred clock gate
# and the probe cells stay out of synthesis.
DONT_USE     := sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 \
                sg13g2_sighold sg13g2_antennanp

SDC_FUNC     := constraints/evb_func.sdc
SDC_SHIFT    := constraints/evb_shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff

BUILD        := build/evb
STAGES       := floorplan scan grid gplace place cts route eco final

include tools/tools.mk
include tools/noise.mk

export TOP RTL_FILES FIFO_DEPTH PLATFORM MACRO WITHDRAWN CLOCK_GATE CLOCK_GATE_WRAPPER SCAN_FLOP
export TECH_LEF CELL_LEF MACRO_LEF LIB_SLOW LIB_TYP LIB_FAST DONT_USE
export SDC_FUNC SDC_SHIFT SIGNOFF_SDC_DIR THREADS

.PHONY: all setup check-withdrawn test-withdrawn libraries synth equivalence \
        $(STAGES) timing image ci-flow early clean FORCE

all: place

# =============================================================================
# Kit set-up and the withdrawn shape
# =============================================================================

setup:
	scripts/setup

$(BUILD)/libraries.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(LIBRARIES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

libraries: $(BUILD)/libraries.txt

check-withdrawn: $(BUILD)/libraries.txt
	scripts/check_withdrawn $(WITHDRAWN) $(BUILD)/libraries.txt $(BUILD)

# The check must fail on a netlist that names the withdrawn shape.
test-withdrawn: $(BUILD)/libraries.txt
	@if scripts/check_withdrawn $(WITHDRAWN) $(BUILD)/libraries.txt tests/cases/withdrawn; then \
	  echo "test-withdrawn: the check passed a netlist that names $(WITHDRAWN)"; exit 1; \
	else \
	  echo "test-withdrawn: the check failed as it must"; \
	fi

# =============================================================================
# Content stamps
# =============================================================================

# A stage reruns only when the hash of its inputs changes, whatever their dates.
# Each writer has a file of its own, because sub-makes side by side stamp the
# same sources.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_DIR    := $(BUILD)/synth
NETLIST      := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: $(DESIGN_JSON) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/synth_report.tcl $(LIB_SLOW) FORCE
	$(call stamp,"top=$(TOP)" "fifo_depth=$(FIFO_DEPTH)" "dont_use=$(DONT_USE)")

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(TOP)" || { echo "synth: no top in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) $(SYNTHESIS_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	NETLIST_FILE=$@ REPORT_FILE=$(SYNTH_DIR)/cells.rpt AREA_FILE=$(SYNTH_DIR)/area.tcl BUILD=$(BUILD) \
	  $(LAYOUT_RUN) flow/synth_report.tcl > $(SYNTH_DIR)/report.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/report.log; exit 1; }
	@cat $(SYNTH_DIR)/cells.rpt

synth: $(NETLIST)

# =============================================================================
# Layout stages
# =============================================================================

# Each stage reads the database of the one before and writes its own
# evb.odb and evb.def under build/evb/<stage>/.
FLOW_COMMON  := flow/settings.tcl flow/common.tcl $(SDC_FUNC) $(BUILD)/libraries.txt

floorplan_INPUTS := $(NETLIST) flow/floorplan.tcl flow/pins.tcl $(SYNTH_DIR)/area.tcl
scan_INPUTS      := $(BUILD)/floorplan/$(TOP).odb flow/scan_replace.tcl
grid_INPUTS      := $(BUILD)/scan/$(TOP).odb flow/grid.tcl
gplace_INPUTS    := $(BUILD)/grid/$(TOP).odb flow/global_place.tcl flow/scan_stitch.tcl
place_INPUTS     := $(BUILD)/gplace/$(TOP).odb flow/detail_place.tcl flow/planned_tree.tcl flow/reset_tree.tcl \
                    flow/scan_tree.tcl flow/timing.tcl
cts_INPUTS       := $(BUILD)/place/$(TOP).odb flow/clock_tree.tcl flow/clock_report.tcl flow/timing.tcl
route_INPUTS     := $(BUILD)/cts/$(TOP).odb flow/route.tcl flow/series_buffers.tcl flow/clock_report.tcl \
                    flow/timing.tcl
eco_INPUTS       := $(BUILD)/route/$(TOP).odb flow/eco.tcl $(ROUTED_REPAIR) flow/same_net_gaps.tcl \
                    flow/clock_report.tcl flow/timing.tcl
final_INPUTS     := $(BUILD)/eco/$(TOP).odb flow/finish.tcl

define stage_rules
$(BUILD)/$(1)/inputs.sha: $$($(1)_INPUTS) $(FLOW_COMMON) FORCE
	$$(call stamp,"stage=$(1)")

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	@echo "== $(1)"
	@rm -f $$@ $(BUILD)/$(1)/$(TOP).def
	@start=$$$$(date +%s); \
	STAGE=$(1) BUILD=$(BUILD) NETLIST=$(NETLIST) $(LAYOUT_RUN) -log $(BUILD)/$(1)/run.log \
	  $(word 2,$($(1)_INPUTS)) > /dev/null 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/run.log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD)/$(1)/runtime.txt

$(1): $(BUILD)/$(1)/$(TOP).odb
endef

$(foreach s,$(STAGES),$(eval $(call stage_rules,$(s))))

# =============================================================================
# GDS and sign-off
# =============================================================================

CELL_GDS     := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/$(MACRO).gds
GDS          := $(BUILD)/final/$(TOP).gds
SIGNOFF_OUT  ?= build/signoff

# The GDS is streamed from the final DEF by KLayout with the kit's layer map.
$(GDS): $(BUILD)/final/$(TOP).odb flow/gds_merge.py
	DEF_FILE=$(BUILD)/final/$(TOP).def GDS_FILE=$@ CELL_GDS="$(CELL_GDS)" \
	  klayout -zz -r flow/gds_merge.py > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@tail -1 $(BUILD)/final/gds.log

gds: $(GDS)

# Timing between layouts, and the whole sign-off from a clean checkout
signoff-timing: $(GDS)
	signoff run signoff/evb.toml --only slack,electrical,clocks --out build/so_timing -j $(THREADS)

# Hand-off views of the final layout: each timing view in a run of its own,
# the slow one first, since it also writes the parasitics and the abstract.
HANDOFF      := $(BUILD)/handoff
HANDOFF_VIEWS := $(foreach c,slow typ fast,$(HANDOFF)/$(TOP)_$(c).lib)

include flow/handoff.mk

$(HANDOFF)/$(TOP)_fast.lib $(HANDOFF)/$(TOP)_typ.lib: $(HANDOFF)/$(TOP)_slow.lib

$(HANDOFF)/$(TOP)_%.lib: $(BUILD)/final/$(TOP).odb flow/handoff.tcl flow/common.tcl $(SDC_FUNC)
	@mkdir -p $(HANDOFF)
	CORNER=$* BUILD=$(BUILD) SPEF_DIR=$(HANDOFF_SPEF_DIR) $(LAYOUT_RUN) -log $(HANDOFF)/$*.log flow/handoff.tcl > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF)/$*.log; exit 1; }

handoff-views: $(HANDOFF_VIEWS) $(GDS) $(HANDOFF_SDCS)
	cp $(BUILD)/final/$(TOP).v $(GDS) $(HANDOFF)/
	@ls $(HANDOFF)

# The hand-off views of the release come from the spare steps' database
handoff:
	$(ECO2_MAKE) handoff-views

# Clock insertion delay and skew of the final layout by corner, with the
# sign-off run's parasitics when SPEF_DIR names them
SPEF_DIR     ?=

clock-report: $(BUILD)/final/$(TOP).odb flow/clock_check.tcl flow/clock_report.tcl
	STAGE=final BUILD=$(BUILD) SPEF_DIR=$(SPEF_DIR) $(LAYOUT_RUN) -log $(BUILD)/final/clock_check.log \
	  flow/clock_check.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/final/clock_check.log; exit 1; }
	@cat $(BUILD)/final/clock.rpt

# Reset tree of the final layout: its shape, checked against the fanout
# limit and for equal depth, and its insertion delay by corner. The fault
# case moves one leaf's clear pins onto another and must fail.
reset-report: $(BUILD)/final/$(TOP).odb flow/reset_report.tcl
	STAGE=final BUILD=$(BUILD) SPEF_DIR=$(SPEF_DIR) $(LAYOUT_RUN) -log $(BUILD)/final/reset_check.log \
	  flow/reset_report.tcl > /dev/null 2>&1 || { grep "reset_report" $(BUILD)/final/reset_check.log; exit 1; }
	@cat $(BUILD)/final/reset.rpt

reset-report-fault: $(BUILD)/final/$(TOP).odb flow/reset_report.tcl
	@mkdir -p $(BUILD)/checks
	! STAGE=final BUILD=$(BUILD) SPEF_DIR=$(SPEF_DIR) RESET_FAULT=1 RESET_REPORT=$(BUILD)/checks/reset_fault.rpt \
	  $(LAYOUT_RUN) -log $(BUILD)/checks/reset_fault.log flow/reset_report.tcl > /dev/null 2>&1
	grep "reset_report: FAIL net .* over the limit" $(BUILD)/checks/reset_fault.log
	@echo "PASS reset fault: a leaf of 16 clear pins is caught"

# Same-net gaps under the spacing that the ECO stage bridges. The routed
# stage before it has them, so the check must fail there.
gap-check: $(BUILD)/final/$(TOP).odb flow/gap_check.tcl flow/same_net_gaps.tcl
	STAGE=final BUILD=$(BUILD) $(LAYOUT_RUN) -log $(BUILD)/final/gap_check.log flow/gap_check.tcl > /dev/null 2>&1 \
	  || { grep "gap_check\|Error" $(BUILD)/final/gap_check.log | tail -3; exit 1; }
	@grep "gap_check: PASS" $(BUILD)/final/gap_check.log

gap-check-fault: $(BUILD)/route/$(TOP).odb flow/gap_check.tcl flow/same_net_gaps.tcl
	@mkdir -p $(BUILD)/checks
	! STAGE=route BUILD=$(BUILD) $(LAYOUT_RUN) -log $(BUILD)/checks/gap_fault.log flow/gap_check.tcl > /dev/null 2>&1
	grep "gap_check: FAIL .* gaps under the spacing in the route stage" $(BUILD)/checks/gap_fault.log
	@echo "PASS gap fault: the gaps of the routed stage before bridging are caught"

# The project's own checks run on the final views even when the sign-off
# command fails, and the target fails if any of them did. SIGNOFF_FLAGS can
# add --record. The flow lays out the patched sources in build/evb, and the
# spare steps (eco/eco2.mk) add the spare pool on its final database. The
# release's sign-off run then goes side by side with the base layout's
# checks. Two sign-off runs side by side ran out of memory when their
# coverage builds met (about 13 GB each), so they run one at a time.
SIGNOFF_FLAGS   ?=
SIGNOFF_THREADS ?= $(THREADS)

signoff: setup
	$(MAKE) clean
	$(MAKE) sources
	$(MAKE) gds
	status=0; \
	$(MAKE) eco2-build || status=1; \
	$(MAKE) signoff-run-evb || status=1; \
	$(MAKE) -k -j 2 --no-print-directory eco2-signoff-run signoff-checks || status=1; \
	$(MAKE) eco2-checks || status=1; \
	exit $$status

# Each run keeps its report in a log beside its folder, printed when it ends
signoff-run-evb:
	status=0; \
	signoff run signoff/evb.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_OUT).log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT).log; exit $$status

signoff-checks:
	status=0; \
	$(MAKE) clock-report SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) cell-goal || status=1; \
	$(MAKE) cell-goal-fault cell-report-fault || status=1; \
	$(MAKE) power-report power-report-fault || status=1; \
	$(MAKE) reset-report reset-report-fault SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) reset-assertion reset-assertion-fault SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) gap-check gap-check-fault || status=1; \
	$(MAKE) reset-noise reset-noise-fault NOISE_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) latency latency-fault || status=1; \
	$(MAKE) measure measure-netlist measure-fault MEASURE_NETLIST=$(BUILD)/final/$(TOP).v || status=1; \
	$(MAKE) bench-depth || status=1; \
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/final/$(TOP).def || status=1; \
	$(MAKE) check-scan-chains CHECK_NETLIST=$(BUILD)/final/$(TOP).v || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD)/final/$(TOP).v || status=1; \
	$(MAKE) check-withdrawn || status=1; \
	$(MAKE) handoff-views || status=1; \
	$(MAKE) check-handoff-sdc check-handoff-sdc-fault check-abstract check-abstract-fault check-annotation-fault || status=1; \
	$(MAKE) check-liberty check-liberty-fault || status=1; \
	$(MAKE) counter-wrap counter-wrap-netlist counter-wrap-fault || status=1; \
	exit $$status

.PHONY: signoff-run-evb signoff-checks

.PHONY: gds signoff-timing signoff clock-report reset-report reset-report-fault gap-check gap-check-fault \
        handoff handoff-views

# =============================================================================
# Timing, pictures and the early sign-off
# =============================================================================

timing: place
	@cat $(BUILD)/place/timing.rpt | head -60

# Picture of any stage, for example make image-place
image-%: $(BUILD)/%/$(TOP).odb
	STAGE=$* BUILD=$(BUILD) $(VIEWER_RUN) flow/image.tcl > $(BUILD)/$*/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/image.log; exit 1; }
	@echo "$(BUILD)/$*/$(TOP).png"

image: image-place

# Picture for the README: the final placement, cells coloured by unit
doc/evb_layout.png: $(BUILD)/final/$(TOP).odb scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(BUILD)/final/$(TOP).def --lef $(CELL_LEF) $(MACRO_LEF) \
	  --scale 2.5 --out $@

picture: doc/evb_layout.png

# Global route of any placed stage, for its overflow and congestion map
congestion-%: $(BUILD)/%/$(TOP).odb
	STAGE=$* BUILD=$(BUILD) $(LAYOUT_RUN) -log $(BUILD)/$*/congestion.log flow/congestion.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/$*/congestion.log; exit 1; }
	@grep -A9 "Final congestion report" $(BUILD)/$*/congestion.log

early: place
	signoff run signoff/evb.toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff_early -j $(THREADS)

# The flow that CI runs, through global placement and stitching, then the
# checks that must hold on it in both modes.
CI_MODES     := func shift

ci-flow: gplace check-withdrawn $(foreach m,$(CI_MODES),ci-check-$(m))

ci-check-%: $(BUILD)/gplace/$(TOP).odb
	STAGE=gplace BUILD=$(BUILD) CHECK_SDC=constraints/evb_$*.sdc \
	  $(LAYOUT_RUN) -log $(BUILD)/gplace/ci_$*.log flow/ci_checks.tcl > /dev/null 2>&1 \
	  || { grep "ci_checks:" $(BUILD)/gplace/ci_$*.log | head -30; tail -5 $(BUILD)/gplace/ci_$*.log; exit 1; }
	@grep "ci_checks:" $(BUILD)/gplace/ci_$*.log

# =============================================================================
# Equivalence of the last netlist with the RTL
# =============================================================================

$(BUILD)/%/$(TOP).v: $(BUILD)/%/$(TOP).odb ;

include tools/equivalence.mk

clean:
	rm -rf $(BUILD) $(SOURCE_DIR)

FORCE:

# Layout checks of the floorplan and the scan chains
include scripts/checks.mk
include scripts/spares.mk

# Cell accounting by unit and by layout stage
include flow/cells.mk

# Power of the sign-off run by unit and by cell kind
include scripts/power.mk
include scripts/clock_slew.mk
include scripts/reset_assertion.mk

# =============================================================================
# Continuous integration
# =============================================================================

# The test command of the project. The sign-off checks of function on the
# patched sources, the lock and design of the spare steps' configuration and
# the layout chain run side by side, each at a fixed thread count. The layout
# chain is the flow through placement, equivalence of its netlist, the early
# sign-off on the placed DEF, the project's own floorplan and scan checks and
# the read latency monitor.
CI_SIGNOFF   := lock,design,bench,mutants,coverage
CI_THREADS   := 4

ci: setup
	$(MAKE) -j 3 --output-sync=recurse ci-function ci-eco2 ci-layout

ci-function:
	signoff run signoff/evb.toml --only $(CI_SIGNOFF) --out $(BUILD)/signoff_ci -j 7

ci-eco2:
	signoff run signoff/evb_eco2.toml --only lock,design --out build/signoff_ci_eco2 -j 1

ci-layout:
	$(MAKE) -j 1 ci-flow place THREADS=$(CI_THREADS)
	$(MAKE) -j 1 equivalence THREADS=$(CI_THREADS)
	$(MAKE) -j 1 early THREADS=$(CI_THREADS)
	$(MAKE) -j 1 check-floorplan check-floorplan-fault test-withdrawn check-scan-chains check-scan-chains-fault
	$(MAKE) -j 1 xcheck xcheck-fault
	$(MAKE) -j 1 latency latency-fault
	$(MAKE) -j 1 measure measure-fault
	$(MAKE) -j 1 bench-depth

.PHONY: ci ci-function ci-eco2 ci-layout

# Protocol models, run outside CI
include models/model.mk

# Read latency monitor on the sustained workload
include tests/latency/latency.mk

# Sustained-run measurement of read latency and event rate
include tests/measure/measure.mk

# Testbench runs at every allowed FIFO_DEPTH
include tests/depth/depth.mk

# Wrap bench of the event counter, and the spare-cell steps
include eco/wrap.mk
include eco/eco2.mk
