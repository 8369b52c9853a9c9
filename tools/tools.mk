# -----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and equivalence tools
# -----------------------------------------------------------------------------

THREADS ?= 8

# Synthesis
SYNTHESIS      := gatesyn
SYNTHESIS_RUN  := $(SYNTHESIS) tools/synth.tcl
SYNTHESIS_REF  := $(SYNTHESIS) ref

# Layout
LAYOUT         := laypnr
LAYOUT_RUN      = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence
EQUIVALENCE    := eqcheck

# Pictures and the hand-over to the sign-off command use the open tools.
VIEWER         := openroad
VIEWER_RUN      = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit

# Versions for the record
tool-versions:
	@$(SYNTHESIS) --version | head -1
	@$(LAYOUT) -version | head -1
	@$(EQUIVALENCE) --version | head -1
	@$(VIEWER) -version | head -1

.PHONY: tool-versions
