# FOUR-STATE AND SCAN SHIFT SIMULATIONS

.PHONY: fourstate fourstate-bad scan-shift scan-shift-bad

BUILD ?= build
CHECKS_BUILD := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900
CHECK_SEED ?= 1

# FOUR-STATE RUN AFTER RESET
# The RTL and bench package of the release: the patched copy of release 2.3 (ECO=0 takes release 2.2's).
FOURSTATE_ROOT := $(if $(filter 1,$(ECO)),$(ECO_DIR),.)
FOURSTATE_RTL_ALL := $(wildcard rtl/*.sv)
FOURSTATE_RTL := rtl/fdb_pkg.sv rtl/fdb_code_pkg.sv \
  $(filter-out rtl/fdb_pkg.sv rtl/fdb_code_pkg.sv,$(filter %_pkg.sv,$(FOURSTATE_RTL_ALL))) \
  $(filter-out %_pkg.sv,$(FOURSTATE_RTL_ALL))
FOURSTATE_FILES := $(addprefix $(FOURSTATE_ROOT)/,$(FOURSTATE_RTL) tb/fdb_tb_pkg.sv tb/models/fakeram_256x128.sv \
  tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv) tests/fourstate_tb.sv

# $(call fourstate_run,NAME,PLUSARGS): the run's log and status stay in the check's folder.
define fourstate_run
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@printf '%s\n' $(FOURSTATE_FILES) > $(CHECKS_BUILD)/$(1)/files.f
	@timeout $(CHECK_TIMEOUT) poppy sim -f $(CHECKS_BUILD)/$(1)/files.f --top fourstate_tb \
	  --timescale 1ns/1ps --seed $(CHECK_SEED) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  $(2) > $(CHECKS_BUILD)/$(1)/run.log 2>&1; echo $$? > $(CHECKS_BUILD)/$(1)/status
endef

fourstate: $(if $(filter 1,$(ECO)),$(ECO_DIR)/copy.done)
	$(call fourstate_run,fourstate,)
	@status=$$(cat $(CHECKS_BUILD)/fourstate/status); \
	if [ "$$status" = 0 ] && grep -q '^FOURSTATE PASS' $(CHECKS_BUILD)/fourstate/run.log; then \
	  grep '^FOURSTATE PASS' $(CHECKS_BUILD)/fourstate/run.log; \
	else \
	  grep -m 10 -iE 'error' $(CHECKS_BUILD)/fourstate/run.log; \
	  grep '^FOURSTATE FAIL' $(CHECKS_BUILD)/fourstate/run.log \
	    || echo "FOURSTATE FAIL: the simulator ended with status $$status and no verdict"; \
	  exit 1; \
	fi

# The same run with the core reset never applied must find unknown control outputs.
fourstate-bad: $(if $(filter 1,$(ECO)),$(ECO_DIR)/copy.done)
	$(call fourstate_run,fourstate_bad,+skip_core_reset)
	@status=$$(cat $(CHECKS_BUILD)/fourstate_bad/status); \
	grep -m 5 -E 'is [01xz]*[xz]' $(CHECKS_BUILD)/fourstate_bad/run.log; \
	if [ "$$status" != 0 ] && grep -q '^FOURSTATE FAIL: [1-9]' $(CHECKS_BUILD)/fourstate_bad/run.log; then \
	  grep '^FOURSTATE FAIL' $(CHECKS_BUILD)/fourstate_bad/run.log; \
	  echo "fourstate-bad: the run without the core reset failed, as it must"; \
	else \
	  echo "fourstate-bad FAIL: the run without the core reset ended with status $$status and no unknown output"; \
	  exit 1; \
	fi

# SCAN SHIFT THROUGH EVERY CHAIN
# The newest stitched netlist of the level is traced, and then shifted with scan_en high in Poppy with
# the kit's cell models. A top level takes its partitions' netlists of the same stage.
LEVEL ?= fdb_table
SCAN_STAGES := final route cts place
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS := $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v) $(wildcard $(SCAN_CELLS)/empty.v)
scan_stage = $(firstword $(foreach stage,$(SCAN_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage).v),$(stage))))
SCAN_STAGE ?= $(call scan_stage,$(LEVEL))
# The top's final netlist is TOP_FINAL's.
scan_netlist = $(if $(and $(filter fdb_top,$(LEVEL)),$(filter final,$(SCAN_STAGE))),$(TOP_FINAL).v,$(BUILD)/$(LEVEL)/$(SCAN_STAGE).v)
SCAN_NETLISTS ?= $(if $(SCAN_STAGE),$(scan_netlist) \
  $(if $(filter fdb_top,$(LEVEL)),$(BUILD)/fdb_table/$(SCAN_STAGE).v))
SCAN_DESCRIPTION ?= $(wildcard $(BUILD)/$(LEVEL)/place.log)

# $(call scan_shift,FOLDER,NETLISTS): flavours map onto the kit's RVT models, which have the same function.
define scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	@if [ -z "$(2)" ] || ! ls $(2) > /dev/null 2>&1; then \
	  echo "SCAN SHIFT FAIL: no stitched netlist of $(LEVEL) ($(SCAN_STAGES:%=%.v) in $(BUILD)/$(LEVEL))"; exit 1; fi
	@if [ -z "$(filter %SEQ_RVT_TT_220101.v,$(SCAN_CELL_MODELS))" ]; then \
	  echo "SCAN SHIFT FAIL: no cell models in $(SCAN_CELLS)"; exit 1; fi
	@number=0; for netlist in $(2); do number=$$((number + 1)); \
	  sed -E 's/_ASAP7_75t_(L|SL|SRAM)\b/_ASAP7_75t_R/g' $$netlist > $(1)/netlist_$$number.v; done
	@python3 scripts/scan_chains.py $(2) $(if $(SCAN_DESCRIPTION),--description $(SCAN_DESCRIPTION)) \
	  --include $(1) > $(1)/trace.log 2>&1; echo $$? > $(1)/trace.status; cat $(1)/trace.log
	@if [ -s $(1)/scan_shift_dut.svh ]; then \
	  timeout $(CHECK_TIMEOUT) poppy sim --top scan_shift_tb -nospecify --timescale 1ns/1ps -I$(1) \
	    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED) \
	    $(SCAN_CELL_MODELS) tests/scan_sram_stubs.v $(1)/netlist_*.v tests/scan_shift_tb.sv \
	    > $(1)/shift.log 2>&1; echo $$? > $(1)/shift.status; \
	  grep -E '^(chain [0-9]+:|ERROR)' $(1)/shift.log | head -12; \
	else echo 2 > $(1)/shift.status; fi
endef

scan_verdict = trace=$$(cat $(1)/trace.status); shift=$$(cat $(1)/shift.status); \
  shifted=$$(grep -h '^SCAN SHIFT' $(1)/shift.log 2>/dev/null || echo "no verdict, simulator status $$shift")

scan-shift:
	$(call scan_shift,$(CHECKS_BUILD)/scan_$(LEVEL),$(SCAN_NETLISTS))
	@$(call scan_verdict,$(CHECKS_BUILD)/scan_$(LEVEL)); \
	if [ "$$trace" = 0 ] && [ "$$shift" = 0 ] && echo "$$shifted" | grep -q 'PASS'; then \
	  echo "SCAN SHIFT PASS ($(LEVEL), $(SCAN_STAGE).v): $${shifted#SCAN SHIFT PASS: }"; \
	else \
	  echo "SCAN SHIFT FAIL ($(LEVEL), $(SCAN_STAGE).v): trace status $$trace, shift: $$shifted"; exit 1; \
	fi

# A copy with one scan input moved onto functional logic must fail both the trace and the shift.
scan-shift-bad:
	@mkdir -p $(CHECKS_BUILD)/scan_$(LEVEL)_bad_input
	@python3 tests/cases/scan_cut.py $(firstword $(SCAN_NETLISTS)) $(CHECKS_BUILD)/scan_$(LEVEL)_bad_input/cut.v
	$(call scan_shift,$(CHECKS_BUILD)/scan_$(LEVEL)_bad,$(CHECKS_BUILD)/scan_$(LEVEL)_bad_input/cut.v $(wordlist 2,9,$(SCAN_NETLISTS)))
	@$(call scan_verdict,$(CHECKS_BUILD)/scan_$(LEVEL)_bad); \
	if [ "$$trace" = 1 ] && [ "$$shift" != 0 ] && echo "$$shifted" | grep -q 'FAIL'; then \
	  echo "$$shifted"; \
	  echo "scan-shift-bad: the cut chain failed the trace and the shift, as it must"; \
	else \
	  echo "scan-shift-bad FAIL: the cut chain gave trace status $$trace and shift: $$shifted"; exit 1; \
	fi
