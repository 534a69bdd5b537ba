# Nunivak-FDB build: make sim, make model, make place, make signoff
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: sim

help:
	@echo "make code-pkg | sim | model | synth | place | route | views | signoff | ci"

# GENERATED PACKAGE
.PHONY: code-pkg
code-pkg:
	python3 scripts/gen_code_pkg.py > rtl/fdb_code_pkg.sv

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include tests/checks.mk

# CONTINUOUS INTEGRATION
# Every step runs, and the closing line counts them; the target fails if any step failed.
CI_SIGNOFF := signoff run -j $(THREADS)
CI_STEPS := \
  "function-top|$(CI_SIGNOFF) signoff/fdb_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_function_top" \
  "function-table|$(CI_SIGNOFF) signoff/fdb_table.toml --only lock,design,mutants --out $(BUILD)/signoff/ci_function_table" \
  "flow-table|$(MAKE) --no-print-directory ci-flow" \
  "early-table|$(CI_SIGNOFF) signoff/fdb_table.toml --early $(BUILD)/fdb_table/place.def --out $(BUILD)/signoff/ci_early_table" \
  "early-top|$(MAKE) --no-print-directory synth-top && $(CI_SIGNOFF) signoff/fdb_top.toml --early $(BUILD)/fdb_top/synth.v --out $(BUILD)/signoff/ci_early_top" \
  "floorplan-bad|$(MAKE) --no-print-directory check-floorplan-bad" \
  "slvt-table|$(MAKE) --no-print-directory slvt-check NETLIST=$(BUILD)/fdb_table/place.v" \
  "slvt-bad|$(MAKE) --no-print-directory slvt-check-bad" \
  "fourstate|$(MAKE) --no-print-directory fourstate" \
  "fourstate-bad|$(MAKE) --no-print-directory fourstate-bad" \
  "scan-shift-table|$(MAKE) --no-print-directory scan-shift LEVEL=fdb_table" \
  "scan-shift-bad|$(MAKE) --no-print-directory scan-shift-bad LEVEL=fdb_table"

.PHONY: ci
ci:
	@mkdir -p $(BUILD)/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  name=$${step%%|*}; command=$${step#*|}; \
	  echo "== $$name"; \
	  if bash -c "$$command" > $(BUILD)/ci/$$name.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; tail -3 $(BUILD)/ci/$$name.log; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name"; tail -30 $(BUILD)/ci/$$name.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
