# -----------------------------------------------------------------------------
# latency.mk : read latency monitor on the sustained workload
# -----------------------------------------------------------------------------

LATENCY_DIR    := build/latency
LATENCY_BENCH  := tests/latency/evb_latency_tb.sv
LATENCY_RTL    ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
LATENCY_SEED   ?= 1

# Kit models: the SRAM macro and the clock gate cell
LATENCY_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LATENCY_MODELS := $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(LATENCY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(LATENCY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

LATENCY_FLAGS  := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module evb_latency_tb

.PHONY: latency latency-fault

latency:
	@mkdir -p $(LATENCY_DIR)
	verilator $(LATENCY_FLAGS) --Mdir $(LATENCY_DIR)/obj $(LATENCY_RTL) $(LATENCY_MODELS) $(LATENCY_BENCH) \
	  > $(LATENCY_DIR)/build.log 2>&1 || { tail -20 $(LATENCY_DIR)/build.log; exit 1; }
	$(LATENCY_DIR)/obj/Vevb_latency_tb +seed=$(LATENCY_SEED) | tee $(LATENCY_DIR)/latency.log
	@grep -q '^LATENCY PASS' $(LATENCY_DIR)/latency.log

# The check must fail when every word comes a cycle later.
latency-fault:
	@mkdir -p $(LATENCY_DIR)/fault
	verilator $(LATENCY_FLAGS) -DLATENCY_FAULT --Mdir $(LATENCY_DIR)/fault/obj $(LATENCY_RTL) $(LATENCY_MODELS) \
	  $(LATENCY_BENCH) > $(LATENCY_DIR)/fault/build.log 2>&1 || { tail -20 $(LATENCY_DIR)/fault/build.log; exit 1; }
	! $(LATENCY_DIR)/fault/obj/Vevb_latency_tb +seed=$(LATENCY_SEED) > $(LATENCY_DIR)/fault/latency.log 2>&1
	grep "^LATENCY FAIL .* against the limit" $(LATENCY_DIR)/fault/latency.log
	@echo "PASS latency fault: a word one cycle later is caught"
