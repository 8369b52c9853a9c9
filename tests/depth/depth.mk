# -----------------------------------------------------------------------------
# depth.mk : testbench runs at every allowed FIFO_DEPTH
# -----------------------------------------------------------------------------

# design.json's runs at depths 10 and 12, and the run of 62-word fragments
# in a row at 8, 10 and 12, which the sign-off bench at the built depth of 8
# leaves out.
BENCH_DEPTH_DIR    ?= build/bench_depth
BENCH_DEPTH_VALUES := 10 12
BENCH_DEPTH_LONG   := 8 10 12
BENCH_DEPTH_JOBS   ?= 6
BENCH_DEPTH_ARGS    = $(shell python3 -c 'import json,sys; print("\n".join(a.replace(" ", "@") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON))

.PHONY: bench-depth

# Each run writes its own log, and the target fails if any run did not end
# with BENCH PASS.
bench-depth: $(SOURCE_LISTS)
	rm -rf $(BENCH_DEPTH_DIR)
	mkdir -p $(BENCH_DEPTH_DIR)
	{ for depth in $(BENCH_DEPTH_VALUES); do for args in $(BENCH_DEPTH_ARGS); do echo "$$depth $$args"; done; done; \
	  for depth in $(BENCH_DEPTH_LONG); do echo "$$depth +test=long_depth"; done; } | \
	  xargs -P $(BENCH_DEPTH_JOBS) -L 1 sh -c 'args=$$(echo "$$1" | tr "@" " "); \
	    log=$(BENCH_DEPTH_DIR)/depth$$0_$$(echo "$$1" | tr -d "+" | tr "@=," "___").log; \
	    $(BENCH_DEPTH_RUN) -DEVB_FIFO_DEPTH=$$0 $(XCHECK_MODELS) $(SOURCE_FILES) $(SOURCE_BENCH) $$args > $$log 2>&1; \
	    echo "depth $$0 $$args: $$(tail -1 $$log)"' | sort
	@fails=$$(for log in $(BENCH_DEPTH_DIR)/*.log; do tail -1 $$log | grep -q "^BENCH PASS" || echo $$log; done); \
	  if [ -n "$$fails" ]; then echo "bench-depth: FAIL $$fails"; exit 1; fi; \
	  echo "bench-depth: PASS $$(ls $(BENCH_DEPTH_DIR)/*.log | wc -l) runs"
