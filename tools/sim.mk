# TESTBENCH UNDER POPPY
# The runs of tb/tb.mk, one poppy sim each; the target fails if any run does.
POPPY_BUILD = $(TB_BUILD)/poppy
POPPY_THREADS ?= $(THREADS)

.PHONY: sim-four-state
sim-four-state:
	@mkdir -p $(POPPY_BUILD)
	@printf '%s\n' -I$(SIM_ROOT)/tb $(TB_FILES) > $(POPPY_BUILD)/files.f
	@failed=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  poppy sim -f $(POPPY_BUILD)/files.f --top fdb_tb --timescale 1ns/1ps \
	    --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) --cache $(POPPY_BUILD)/cache \
	    +test=$$run +period_ns=$(TB_PERIOD_NS) > $(POPPY_BUILD)/$$run.log 2>&1; \
	  if [ "$$(grep -E "^BENCH (PASS|FAIL)" $(POPPY_BUILD)/$$run.log | tail -1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $(POPPY_BUILD)/$$run.log; then echo "PASS $$run"; \
	  else echo "FAIL $$run"; grep -m 10 -E 'ERROR|rror:' $(POPPY_BUILD)/$$run.log; failed=1; fi; \
	done; \
	echo "runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$failed
