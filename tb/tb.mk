# TESTBENCH
TB_BUILD := $(BUILD)/tb
TB_RTL_ALL := $(wildcard rtl/*.sv)
TB_RTL := rtl/fdb_pkg.sv rtl/fdb_code_pkg.sv \
  $(filter-out rtl/fdb_pkg.sv rtl/fdb_code_pkg.sv,$(filter %_pkg.sv,$(TB_RTL_ALL))) \
  $(filter-out %_pkg.sv,$(TB_RTL_ALL))
TB_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv
TB_FILES := $(TB_RTL) $(TB_MODELS) tb/fdb_tb_pkg.sv tb/fdb_tb.sv
TB_RUNS := workload learn_latency registers learning capacity errors resets model_cases mix placement codes
TB_PERIOD_NS ?= 0.888
TB_BIN := $(TB_BUILD)/obj/fdb_tb

.PHONY: sim sim-build
sim-build: $(TB_BIN)

$(TB_BIN): $(TB_FILES) tb/fdb_tb_tests.svh
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module fdb_tb -Itb -Mdir $(TB_BUILD)/obj -o fdb_tb $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/build.log; exit 1)

# Every run is kept in its own log; the target fails if any run does.
sim: $(TB_BIN)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  $(TB_BIN) +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$$run.log 2>&1; \
	  if [ "$$(grep -E "^BENCH (PASS|FAIL)" $(TB_BUILD)/$$run.log | tail -1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $(TB_BUILD)/$$run.log; then echo "PASS $$run"; \
	  else echo "FAIL $$run"; grep -m 10 ERROR $(TB_BUILD)/$$run.log; failed=1; fi; \
	done; \
	echo "runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	grep -h '^FIGURE' $(addprefix $(TB_BUILD)/,$(addsuffix .log,$(TB_RUNS))); \
	exit $$failed
