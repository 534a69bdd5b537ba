# TESTBENCH
# The bench runs the release, from the patched copy of rtl/ and tb/ (ECO=0 runs them without the patches).
SIM_ROOT := $(if $(filter 1,$(ECO)),$(ECO_DIR),.)
TB_BUILD := $(BUILD)/tb$(if $(filter 1,$(ECO)),,_r22)
TB_RTL_ALL := $(wildcard rtl/*.sv)
TB_RTL := rtl/fdb_pkg.sv rtl/fdb_code_pkg.sv \
  $(filter-out rtl/fdb_pkg.sv rtl/fdb_code_pkg.sv,$(filter %_pkg.sv,$(TB_RTL_ALL))) \
  $(filter-out %_pkg.sv,$(TB_RTL_ALL))
TB_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv
TB_FILES := $(addprefix $(SIM_ROOT)/,$(TB_RTL) tb/fdb_tb_pkg.sv $(TB_MODELS) tb/fdb_tb.sv tb/fdb_tb_pins.sv tb/fdb_tb_window_pins.sv)
TB_INCLUDES := $(addprefix $(SIM_ROOT)/,tb/fdb_tb_tests.svh tb/fdb_tb_survivors.svh tb/fdb_tb_rules.svh tb/fdb_tb_recovery.svh \
  tb/fdb_tb_guard.svh tb/fdb_tb_guard_occupancy.svh tb/fdb_tb_guard_resets.svh tb/fdb_tb_guard_tables.svh \
  tb/fdb_tb_guard_queue.svh tb/fdb_tb_guard_spine.svh tb/fdb_tb_guard_ecc.svh tb/fdb_tb_guard_registers.svh \
  tb/fdb_tb_guard_stale.svh tb/fdb_tb_guard_decide.svh tb/fdb_tb_guard_flag.svh)
TB_RUNS := workload learn_latency registers learning capacity errors resets model_cases mix placement codes plants \
  survivors reset_rule occupancy recovery_window
TB_PERIOD_NS ?= 0.800
TB_BIN := $(TB_BUILD)/obj/fdb_tb

.PHONY: sim sim-build
sim-build: $(TB_BIN)

ifeq ($(ECO),1)
$(TB_FILES) $(TB_INCLUDES): | $(ECO_DIR)/copy.done ;
endif

$(TB_BIN): $(TB_FILES) $(TB_INCLUDES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --output-split-cfuncs 1000 --output-groups $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module fdb_tb -I$(SIM_ROOT)/tb -Mdir $(TB_BUILD)/obj -o fdb_tb $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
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

# PLANTS SWEEP
# Core periods in steps of 2 ps, the finest that the bench's half-period
# delays of 1 ps resolve. Plant 38 is the site of the case that failed at
# 0.800 ns (sub-table 3, bucket 37), and its phase against clk_mgmt goes
# once round the 10 ns over this range.
SWEEP_FROM_PS ?= 690
SWEEP_TO_PS ?= 910
SWEEP_STEP_PS ?= 2
SWEEP_EVENT ?= 38
SWEEP_BIN_NS ?= 0.5

.PHONY: plants-sweep
plants-sweep: $(TB_BIN)
	python3 tb/plants_sweep.py --bench $(TB_BIN) --logs $(TB_BUILD)/plants_sweep --from-ps $(SWEEP_FROM_PS) \
	  --to-ps $(SWEEP_TO_PS) --step-ps $(SWEEP_STEP_PS) --event $(SWEEP_EVENT) --bin-ns $(SWEEP_BIN_NS) --jobs $(THREADS)
