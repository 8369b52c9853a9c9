# -----------------------------------------------------------------------------
# spares.mk : reach, ties and scan of the spare groups
# -----------------------------------------------------------------------------

SPARE_DEF     ?= build/eco2/final/$(TOP).def
SPARE_NETLIST ?= build/eco2/final/$(TOP).v
SPARE_DIR     ?= build/eco2/checks/spares
SPARE_REACH   ?= 200
SPARE_FAULT   := $(SPARE_DIR)/drop_group
SPARE_CHANNEL := $(SPARE_DIR)/drop_channel_group

SPARE_CHECK    = python3 scripts/spare_reach.py --reach $(SPARE_REACH)

.PHONY: spare-reach spare-reach-fault

spare-reach:
	$(SPARE_CHECK) --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --out $(SPARE_DIR)

# The first copy lacks the group that alone serves the most cells.  The second
# lacks a channel group whose cells a straight measure would give to a group
# across a macro band, so it fails only while distances go round the bands.
spare-reach-fault:
	rm -rf $(SPARE_FAULT) $(SPARE_CHANNEL)
	python3 tests/cases/spare_drop_group.py --reach $(SPARE_REACH) \
	  --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --out $(SPARE_FAULT)
	! $(SPARE_CHECK) --def $(SPARE_FAULT)/$(notdir $(SPARE_DEF)) \
	  --netlist $(SPARE_FAULT)/$(notdir $(SPARE_NETLIST)) --out $(SPARE_FAULT) > $(SPARE_FAULT)/run.log 2>&1
	grep "^FAIL reach .* out of reach of every group" $(SPARE_FAULT)/run.log
	grep "^FAIL spare_reach: .*reach: " $(SPARE_FAULT)/run.log
	grep -F -f $(SPARE_FAULT)/expected.txt $(SPARE_FAULT)/spare_reach.rpt
	python3 tests/cases/spare_drop_group.py --reach $(SPARE_REACH) --channel \
	  --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --out $(SPARE_CHANNEL)
	! $(SPARE_CHECK) --def $(SPARE_CHANNEL)/$(notdir $(SPARE_DEF)) \
	  --netlist $(SPARE_CHANNEL)/$(notdir $(SPARE_NETLIST)) --out $(SPARE_CHANNEL) > $(SPARE_CHANNEL)/run.log 2>&1
	grep "^FAIL reach .* out of reach of every group ([1-9][0-9,]* in the channels)" $(SPARE_CHANNEL)/run.log
	grep -F -f $(SPARE_CHANNEL)/expected.txt $(SPARE_CHANNEL)/spare_reach.rpt
	@echo "PASS spare reach fault: the cells of a missing group, a channel group too, are out of reach"
