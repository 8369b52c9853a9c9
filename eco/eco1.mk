# -----------------------------------------------------------------------------
# eco1.mk : event counter ECO on the release 1.1 database
# -----------------------------------------------------------------------------

ECO1         := build/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_DESIGN  := $(ECO1)/design.json
ECO1_PATCHES := eco/rtl.patch eco/tb.patch eco/design.patch

# =============================================================================
# Patched copy of the sources
# =============================================================================

# The frozen sources are copied and patched under build/, and the copy's
# design file names the patched files by their path from the project root.
$(ECO1)/source.sha: $(ECO1_PATCHES) $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/*) FORCE
	$(call stamp,"eco=eco1")

$(ECO1_DESIGN): $(ECO1)/source.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(DESIGN_JSON) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch; done
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); p=lambda f: sys.argv[2]+"/"+f; \
	  d["files"]=[p(f) for f in d["files"]]; d["bench"]["files"]=[p(f) for f in d["bench"]["files"]]; \
	  d["model"]=p(d["model"]); json.dump(d,open(sys.argv[3],"w"),indent=2)' \
	  $(ECO1_SRC)/$(notdir $(DESIGN_JSON)) $(ECO1_SRC) $@

eco1-source: $(ECO1_DESIGN)

.PHONY: eco1-source
