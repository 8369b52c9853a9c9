# -----------------------------------------------------------------------------
# handoff.mk : stand-alone hand-off SDC and the abstract check
# -----------------------------------------------------------------------------

HANDOFF_FINAL      ?= $(BUILD)/final
HANDOFF_DIR        ?= $(BUILD)/handoff
HANDOFF_SPEF_DIR   ?= $(SIGNOFF_OUT)/parasitics
HANDOFF_CHECK      ?= $(BUILD)/handoff_check

HANDOFF_MODES      := func shift
HANDOFF_CORNERS    := slow typ fast
HANDOFF_PAIRS      := $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(m)_$(c)))
HANDOFF_SDCS        = $(foreach p,$(HANDOFF_PAIRS),$(HANDOFF_DIR)/$(TOP)_$(p).sdc)

HANDOFF_SDC_func    = $(SDC_FUNC)
HANDOFF_SDC_shift   = $(SDC_SHIFT)
HANDOFF_SPEF_slow  := slow_1p08V_125C
HANDOFF_SPEF_typ   := typ_1p20V_25C
HANDOFF_SPEF_fast  := fast_1p32V_m40C

# Make passes no -o down, so the sub-makes mark the final database old
# themselves, as the ECOs' checks do.
HANDOFF_MAKE        = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -o $(HANDOFF_FINAL)/$(TOP).odb

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-pair check-handoff-sdc-fault \
        check-abstract check-abstract-fault check-liberty check-liberty-corner check-liberty-fault \
        check-annotation-fault

# =============================================================================
# Hand-off SDC
# =============================================================================

# One SDC per mode and corner, with the port budgets resolved to numbers on
# the final tree and sign-off's parasitics of that corner.
define handoff_sdc_rule
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc: $(HANDOFF_FINAL)/$(TOP).odb $(HANDOFF_SDC_$(1)) \
    $(HANDOFF_SPEF_DIR)/$(HANDOFF_SPEF_$(2)).spef flow/handoff_sdc.tcl flow/annotation.tcl flow/common.tcl
	@mkdir -p $$(@D) $(HANDOFF_CHECK)
	MODE=$(1) CORNER=$(2) PROJECT_SDC=$(HANDOFF_SDC_$(1)) DATABASE=$(HANDOFF_FINAL)/$(TOP).odb \
	  SPEF_DIR=$(HANDOFF_SPEF_DIR) SDC_OUT=$$@ BUILD=$(BUILD) \
	  $$(LAYOUT_RUN) -log $(HANDOFF_CHECK)/sdc_$(1)_$(2).log flow/handoff_sdc.tcl > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/sdc_$(1)_$(2).log; exit 1; }
endef

$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(m),$(c)))))

$(HANDOFF_SPEF_DIR)/%.spef:
	@echo "handoff-sdc: no sign-off parasitics $@; run the sign-off first or set HANDOFF_SPEF_DIR"
	@exit 1

handoff-sdc: $(HANDOFF_SDCS)
	@ls $(HANDOFF_SDCS)

# =============================================================================
# Port slacks of the hand-off SDC against the project's
# =============================================================================

# Each SDC is read in a run of its own, on the final netlist with one corner's
# libraries and parasitics, and the two tables of port slacks are compared.
# The runs use the timer that sign-off runs, because the layout tool reads a
# reference pin of an output delay otherwise, with the early arrival for
# -max and with common-path pessimism removal.
HANDOFF_TIMER      ?= openroad -no_init -no_splash -threads $(THREADS) -exit

# PAIR names the mode and corner (func_slow), PAIR_SDC the hand-off SDC and
# PAIR_OUT the folder of the tables and the report.
PAIR_MODE           = $(word 1,$(subst _, ,$(PAIR)))
PAIR_CORNER         = $(word 2,$(subst _, ,$(PAIR)))
PAIR_SDC           ?= $(HANDOFF_DIR)/$(TOP)_$(PAIR).sdc
PAIR_OUT           ?= $(HANDOFF_CHECK)

check-handoff-sdc-pair:
	@mkdir -p $(PAIR_OUT)
	@rm -f $(PAIR_OUT)/$(PAIR).rpt $(PAIR_OUT)/$(PAIR)_project.tsv $(PAIR_OUT)/$(PAIR)_handoff.tsv
	@for role in project handoff; do \
	  sdc=$(HANDOFF_SDC_$(PAIR_MODE)); [ $$role = project ] || sdc=$(PAIR_SDC); \
	  MODE=$(PAIR_MODE) CORNER=$(PAIR_CORNER) NETLIST=$(HANDOFF_FINAL)/$(TOP).v SPEF_DIR=$(HANDOFF_SPEF_DIR) \
	    CHECK_ROLE=$$role CHECK_SDC=$$sdc SLACKS=$(PAIR_OUT)/$(PAIR)_$$role.tsv BUILD=$(BUILD) \
	    $(HANDOFF_TIMER) flow/handoff_sdc_check.tcl > $(PAIR_OUT)/$(PAIR)_$$role.log 2>&1 \
	    || { tail -20 $(PAIR_OUT)/$(PAIR)_$$role.log; exit 1; }; \
	done
	@tclsh flow/handoff_sdc_compare.tcl $(PAIR_OUT)/$(PAIR)_project.tsv $(PAIR_OUT)/$(PAIR)_handoff.tsv \
	  $(PAIR_OUT)/$(PAIR).rpt

check-handoff-sdc: $(HANDOFF_SDCS)
	@status=0; \
	for pair in $(HANDOFF_PAIRS); do \
	  $(HANDOFF_MAKE) check-handoff-sdc-pair PAIR=$$pair || status=1; \
	done; \
	grep -h "^handoff-sdc:" $(foreach p,$(HANDOFF_PAIRS),$(HANDOFF_CHECK)/$(p).rpt) || status=1; \
	exit $$status

# The check must fail on a hand-off SDC with one port delay 0.5 ns off, and
# on that port rather than on the run.
HANDOFF_FAULT_PORT ?= out_ready
HANDOFF_FAULT       = $(HANDOFF_CHECK)/fault

check-handoff-sdc-fault: $(HANDOFF_DIR)/$(TOP)_func_slow.sdc
	@mkdir -p $(HANDOFF_FAULT)
	tclsh tests/cases/handoff_sdc_fault.tcl $< $(HANDOFF_FAULT)/$(TOP)_func_slow.sdc $(HANDOFF_FAULT_PORT) 0.5
	@if $(HANDOFF_MAKE) check-handoff-sdc-pair PAIR=func_slow PAIR_SDC=$(HANDOFF_FAULT)/$(TOP)_func_slow.sdc \
	    PAIR_OUT=$(HANDOFF_FAULT) > $(HANDOFF_FAULT)/check.log 2>&1; then \
	  echo "check-handoff-sdc-fault: the check passed a hand-off SDC with $(HANDOFF_FAULT_PORT) 0.5 ns off"; exit 1; \
	fi
	@grep -E "^FAIL +$(subst [,\[,$(subst ],\],$(HANDOFF_FAULT_PORT))) " $(HANDOFF_FAULT)/func_slow.rpt \
	  || { echo "check-handoff-sdc-fault: the check failed, but not on $(HANDOFF_FAULT_PORT)"; \
	       tail -20 $(HANDOFF_FAULT)/check.log; exit 1; }
	@echo "check-handoff-sdc-fault: the check failed on $(HANDOFF_FAULT_PORT) as it must"

# =============================================================================
# Abstract against the final layout
# =============================================================================

ABSTRACT_LEF       ?= $(HANDOFF_DIR)/$(TOP).lef
ABSTRACT_DEF       ?= $(HANDOFF_FINAL)/$(TOP).def

check-abstract:
	python3 scripts/check_abstract.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF)

check-abstract-fault:
	python3 tests/cases/abstract_faults.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) --out $(HANDOFF_CHECK)/abstract_faults

# =============================================================================
# Timing views against flat timing
# =============================================================================

# At each corner the hand-off SDC of functional mode, the mode that the views
# are written in, times the final netlist on sign-off's parasitics and then
# the view alone in a wrapper, each in a run of its own. Every port's arrival,
# required time and slack must agree, late and early, and so must the clock
# pins' period limit, pulse width and insertion delay.
LIBERTY_CHECK_DIR  ?= $(BUILD)/liberty_check
LIBERTY_MODE       := func

# LIBERTY_CORNER names the corner, LIBERTY_VIEW the view and LIBERTY_OUT the
# folder of the tables and the report.
LIBERTY_VIEW       ?= $(HANDOFF_DIR)/$(TOP)_$(LIBERTY_CORNER).lib
LIBERTY_OUT        ?= $(LIBERTY_CHECK_DIR)

# Arrival and required time at a port, read in the layout tool's own terms
LIBERTY_PORT_TIMING ?= $(PORT_TIMING)

check-liberty-corner:
	@mkdir -p $(LIBERTY_OUT)
	@rm -f $(LIBERTY_OUT)/$(LIBERTY_CORNER).rpt $(LIBERTY_OUT)/$(LIBERTY_CORNER)_flat.tsv \
	  $(LIBERTY_OUT)/$(LIBERTY_CORNER)_view.tsv
	@start=$$(date +%s); \
	for role in flat view; do \
	  CORNER=$(LIBERTY_CORNER) CHECK_ROLE=$$role NETLIST=$(HANDOFF_FINAL)/$(TOP).v \
	    SPEF_DIR=$(HANDOFF_SPEF_DIR) VIEW=$(LIBERTY_VIEW) ABSTRACT=$(ABSTRACT_LEF) \
	    PORT_TIMING=$(LIBERTY_PORT_TIMING) \
	    CHECK_SDC=$(HANDOFF_DIR)/$(TOP)_$(LIBERTY_MODE)_$(LIBERTY_CORNER).sdc \
	    TABLE=$(LIBERTY_OUT)/$(LIBERTY_CORNER)_$$role.tsv BUILD=$(BUILD) \
	    $(LAYOUT_RUN) -log $(LIBERTY_OUT)/$(LIBERTY_CORNER)_$$role.log flow/liberty_check.tcl > /dev/null 2>&1 \
	    || { grep -h "liberty_check\|Error" $(LIBERTY_OUT)/$(LIBERTY_CORNER)_$$role.log | tail -5; \
	         echo "liberty-check: FAIL $(LIBERTY_CORNER), the $$role run stopped"; exit 1; }; \
	done; \
	echo "$(LIBERTY_CORNER): $$(( $$(date +%s) - start )) s" > $(LIBERTY_OUT)/$(LIBERTY_CORNER)_runtime.txt
	@tclsh flow/liberty_compare.tcl $(LIBERTY_OUT)/$(LIBERTY_CORNER)_flat.tsv \
	  $(LIBERTY_OUT)/$(LIBERTY_CORNER)_view.tsv $(LIBERTY_OUT)/$(LIBERTY_CORNER).rpt

check-liberty:
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_MAKE) check-liberty-corner LIBERTY_CORNER=$$corner || status=1; \
	done; \
	grep -h "^liberty-check:" $(foreach c,$(HANDOFF_CORNERS),$(LIBERTY_CHECK_DIR)/$(c).rpt) || status=1; \
	exit $$status

# The check must fail on a slow view whose clock-to-output arcs of one port
# and setup arcs of another are 0.2 ns late, and on those two ports.
LIBERTY_FAULT       = $(LIBERTY_CHECK_DIR)/fault
LIBERTY_FAULT_OUT  ?= out_valid
LIBERTY_FAULT_IN   ?= out_ready

check-liberty-fault:
	@mkdir -p $(LIBERTY_FAULT)
	tclsh tests/cases/liberty_fault.tcl $(HANDOFF_DIR)/$(TOP)_slow.lib $(LIBERTY_FAULT)/$(TOP)_slow.lib \
	  $(LIBERTY_FAULT_OUT) rising_edge 0.2
	tclsh tests/cases/liberty_fault.tcl $(LIBERTY_FAULT)/$(TOP)_slow.lib $(LIBERTY_FAULT)/$(TOP)_slow.lib \
	  $(LIBERTY_FAULT_IN) setup_rising 0.2
	@if $(HANDOFF_MAKE) check-liberty-corner LIBERTY_CORNER=slow LIBERTY_VIEW=$(LIBERTY_FAULT)/$(TOP)_slow.lib \
	    LIBERTY_OUT=$(LIBERTY_FAULT) > $(LIBERTY_FAULT)/check.log 2>&1; then \
	  echo "check-liberty-fault: the check passed a view with two ports 0.2 ns off"; exit 1; \
	fi
	@for line in "$(LIBERTY_FAULT_OUT) +max_arrival" "$(LIBERTY_FAULT_IN) +max_required"; do \
	  grep -E "^FAIL +$$line " $(LIBERTY_FAULT)/slow.rpt \
	    || { echo "check-liberty-fault: the check failed, but not on $$line"; \
	         tail -20 $(LIBERTY_FAULT)/check.log; exit 1; }; \
	done
	@echo "check-liberty-fault: the check failed on $(LIBERTY_FAULT_OUT) and $(LIBERTY_FAULT_IN) as it must"

# The checks on sign-off's parasitics pass over the open outputs of spare
# cells, so they must be seen to fail on a SPEF that lacks one loaded net.
HANDOFF_FAULT_NET  ?= reset_tree_0_0_0_net
HANDOFF_ANNOTATION  = $(HANDOFF_CHECK)/annotation_fault

check-annotation-fault: $(HANDOFF_DIR)/$(TOP)_func_slow.sdc $(HANDOFF_DIR)/$(TOP)_slow.lib
	rm -rf $(HANDOFF_ANNOTATION)
	tclsh tests/cases/spef_drop_net.tcl $(HANDOFF_SPEF_DIR)/$(HANDOFF_SPEF_slow).spef \
	  $(HANDOFF_ANNOTATION)/$(HANDOFF_SPEF_slow).spef $(HANDOFF_FAULT_NET)
	! $(HANDOFF_MAKE) $(HANDOFF_ANNOTATION)/$(TOP)_func_slow.sdc HANDOFF_DIR=$(HANDOFF_ANNOTATION) \
	  HANDOFF_SPEF_DIR=$(HANDOFF_ANNOTATION) HANDOFF_CHECK=$(HANDOFF_ANNOTATION) > $(HANDOFF_ANNOTATION)/sdc.log 2>&1
	! $(HANDOFF_MAKE) check-handoff-sdc-pair PAIR=func_slow HANDOFF_SPEF_DIR=$(HANDOFF_ANNOTATION) \
	  PAIR_OUT=$(HANDOFF_ANNOTATION) > $(HANDOFF_ANNOTATION)/pair.log 2>&1
	! $(HANDOFF_MAKE) check-liberty-corner LIBERTY_CORNER=slow HANDOFF_SPEF_DIR=$(HANDOFF_ANNOTATION) \
	  LIBERTY_OUT=$(HANDOFF_ANNOTATION) > $(HANDOFF_ANNOTATION)/liberty.log 2>&1
	@for log in sdc_func_slow func_slow_project slow_flat; do \
	  grep -h "leaves 1 drivers of .* unannotated" $(HANDOFF_ANNOTATION)/$$log.log \
	    || { echo "check-annotation-fault: $$log did not fail on $(HANDOFF_FAULT_NET)"; exit 1; }; \
	done
	@echo "check-annotation-fault: the hand-off checks failed on $(HANDOFF_FAULT_NET) as they must"
