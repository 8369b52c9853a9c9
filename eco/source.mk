# -----------------------------------------------------------------------------
# source.mk : patched copy of the frozen sources
# -----------------------------------------------------------------------------

SOURCE_DIR     := build/src
SOURCE_DESIGN  := $(SOURCE_DIR)/design.json
SOURCE_LISTS   := $(SOURCE_DIR)/files.mk
SOURCE_PATCHES := eco/rtl.patch eco/tb.patch eco/design.patch

# The frozen sources, whatever DESIGN_JSON names
FROZEN_DESIGN  := design.json
FROZEN_RTL     := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FROZEN_DESIGN))

# =============================================================================
# Patched copy
# =============================================================================

# The frozen sources are copied and patched under build/, and the copy's
# design file names the patched files by their path from the project root.
$(SOURCE_DIR)/source.sha: $(SOURCE_PATCHES) $(FROZEN_DESIGN) $(FROZEN_RTL) $(wildcard tb/*) FORCE
	$(call stamp,"source=patched")

$(SOURCE_DESIGN): $(SOURCE_DIR)/source.sha
	rm -rf $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $@
	cp -r rtl tb $(FROZEN_DESIGN) $(SOURCE_DIR)/
	for patch in $(SOURCE_PATCHES); do patch -s -p1 -d $(SOURCE_DIR) < $$patch; done
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); p=lambda f: sys.argv[2]+"/"+f; \
	  d["files"]=[p(f) for f in d["files"]]; d["bench"]["files"]=[p(f) for f in d["bench"]["files"]]; \
	  d["model"]=p(d["model"]); json.dump(d,open(sys.argv[1],"w"),indent=2)' $@ $(SOURCE_DIR)

# File lists of the copy. Make reads them as a makefile, so a call on a
# clean tree makes the copy first and then starts again with its files.
$(SOURCE_LISTS): $(SOURCE_DESIGN)
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); \
	  print("SOURCE_FILES :=", " ".join(d["files"])); print("SOURCE_BENCH :=", " ".join(d["bench"]["files"]))' \
	  $< > $@

sources: $(SOURCE_LISTS)

.PHONY: sources

ifneq ($(MAKECMDGOALS),clean)
include $(SOURCE_LISTS)
endif
