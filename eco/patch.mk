# -----------------------------------------------------------------------------
# patch.mk : logic patch of the event counter ECO
# -----------------------------------------------------------------------------

ECO1_PATCH       := $(ECO1)/patch.json
ECO1_OLD_NETLIST := $(ECO1_BASE)/final/$(TOP).v
ECO1_OLD_DEF     := $(ECO1_BASE)/final/$(TOP).def
ECO1_NEW_NETLIST := $(ECO1)/synth/$(TOP).v
ECO1_CHECK       := $(ECO1)/check
ECO1_EQUIV_OUT   ?= $(ECO1)/so_equiv
ECO1_PATCH_RUN    = python3 scripts/eco_patch.py --old $(ECO1_OLD_NETLIST) --new $(ECO1_NEW_NETLIST) \
                    --liberty $(LIB_SLOW)

# =============================================================================
# Patch
# =============================================================================

# The new netlist is the synthesis of the patched copy, made by
# make synth BUILD=$(ECO1) DESIGN_JSON=$(ECO1_DESIGN) (make eco1-build).
$(ECO1_PATCH): $(ECO1_OLD_NETLIST) $(ECO1_NEW_NETLIST) scripts/eco_patch.py
	$(ECO1_PATCH_RUN) --out $@ --report $(ECO1)/patch.txt

eco1-patch: $(ECO1_PATCH)

# =============================================================================
# Check of the patch by equivalence
# =============================================================================

# The patch is applied to the frozen DEF without placement, and the sign-off
# equivalence check compares that view with the new synthesized netlist. The
# configuration is a copy of the ECO's own with these two views.
define eco1_equivalence
	@mkdir -p $(1)
	$(ECO1_PATCH_RUN) --apply $(2) $(3) > $(1)/apply.log 2>&1 || true
	@cat $(1)/apply.log
	PATCH_FILE=$(4) DEF_IN=$(ECO1_OLD_DEF) DEF_OUT=$(1)/$(TOP).def \
	  $(VIEWER_RUN) -log $(1)/def.log scripts/eco_patch_def.tcl > /dev/null 2>&1 \
	  || { tail -20 $(1)/def.log; exit 1; }
	@grep "eco_patch_def:" $(1)/def.log
	python3 -c 'import re,sys; text=open(sys.argv[1]).read(); \
	  files="[files]\nsynth = \"%s\"\ndef   = \"%s\"\n\n" % (sys.argv[2], sys.argv[3]); \
	  text, count=re.subn(r"\[files\]\n.*?\n\n", lambda match: files, text, count=1, flags=re.S); \
	  sys.exit("eco1: FAIL no [files] table in " + sys.argv[1]) if count != 1 else open(sys.argv[4], "w").write(text)' \
	  signoff/evb_eco1.toml $(ECO1_NEW_NETLIST) $(1)/$(TOP).def $(1)/evb_eco1.toml
	status=0; signoff run $(1)/evb_eco1.toml --only equiv --out $(5) -j $(THREADS) > $(1)/equiv.log 2>&1 \
	  || status=$$?; echo "exit $$status" >> $(1)/equiv.log
	@cat $(1)/equiv.log
endef

eco1-patch-check: $(ECO1_PATCH) $(ECO1_OLD_DEF) scripts/eco_patch_def.tcl
	$(call eco1_equivalence,$(ECO1_CHECK),$(ECO1_PATCH),,$(ECO1_PATCH),$(ECO1_EQUIV_OUT))
	@grep -q "simulation of the patched netlist against the new one: PASS" $(ECO1_CHECK)/apply.log \
	  && grep -q "proof of the patched sinks against the new netlist: PASS" $(ECO1_CHECK)/apply.log \
	  || { echo "eco1-patch-check: FAIL"; exit 1; }
	@grep -q "^PASS  equiv" $(ECO1_CHECK)/equiv.log && grep -q "^exit 0" $(ECO1_CHECK)/equiv.log \
	  || { echo "eco1-patch-check: FAIL"; exit 1; }
	@echo "eco1-patch-check: PASS"

# One rewired register input is left out of the patch, and the equivalence
# check must fail on it.
eco1-patch-check-fault: $(ECO1_PATCH) $(ECO1_OLD_DEF) scripts/eco_patch_def.tcl
	$(call eco1_equivalence,$(ECO1_CHECK)/fault,$(ECO1_PATCH),--fault rewire --out $(ECO1_CHECK)/fault/patch.json,$(ECO1_CHECK)/fault/patch.json,$(ECO1_EQUIV_OUT)_fault)
	@grep -q "simulation of the patched netlist against the new one: FAIL" $(ECO1_CHECK)/fault/apply.log \
	  || { echo "eco1-patch-check-fault: the simulation passed the faulty patch"; exit 1; }
	@grep -q "^FAIL  equiv" $(ECO1_CHECK)/fault/equiv.log \
	  || { echo "eco1-patch-check-fault: the equivalence check did not fail on the faulty patch"; exit 1; }
	@echo "eco1-patch-check-fault: PASS, the check failed as it must"

.PHONY: eco1-patch eco1-patch-check eco1-patch-check-fault
