# Nunivak-FDB build: make sim, make model, make place, make signoff
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
# Release 2.3's RTL and bench are patches in eco/ that make applies to a copy; ECO=0 takes rtl/ and tb/ without them.
ECO ?= 1
ECO_DIR := $(BUILD)/eco

.PHONY: all help
all: sim

help:
	@echo "make code-pkg | sim | model | synth | place | route | views | signoff | handoff | ci"

# GENERATED PACKAGE
.PHONY: code-pkg
code-pkg:
	python3 scripts/gen_code_pkg.py > rtl/fdb_code_pkg.sv

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include flow/handoff.mk
-include flow/grade.mk
-include tests/checks.mk

# CONTINUOUS INTEGRATION
# Every step runs, and the closing line counts them; the target fails if any step failed.
# The sign-off steps run alone, so they take more jobs than a layout step; the jobs change no result.
CI_JOBS ?= 8
CI_SIGNOFF := signoff run -j $(CI_JOBS)
CI_STEPS := \
  "function-top|$(MAKE) --no-print-directory eco-copy && $(CI_SIGNOFF) signoff/fdb_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function_top" \
  "function-table|$(MAKE) --no-print-directory eco-copy && $(CI_SIGNOFF) signoff/fdb_table.toml --only lock,design,coverage,mutants --out $(BUILD)/signoff/ci_function_table" \
  "bench-pins|$(MAKE) --no-print-directory sim TB_RUNS='reset_rule occupancy'" \
  "bench-flag|$(MAKE) --no-print-directory sim TB_RUNS='registers resets'" \
  "queue-lockstep|$(MAKE) --no-print-directory queue-lockstep" \
  "queue-lockstep-bad|$(MAKE) --no-print-directory queue-lockstep-bad" \
  "flow-table|$(MAKE) --no-print-directory ci-flow" \
  "early-table|$(CI_SIGNOFF) signoff/fdb_table.toml --early $(BUILD)/fdb_table/place.def --out $(BUILD)/signoff/ci_early_table" \
  "early-top|$(MAKE) --no-print-directory views-table synth-top && $(CI_SIGNOFF) signoff/fdb_top.toml --early $(BUILD)/fdb_top/synth.v --out $(BUILD)/signoff/ci_early_top" \
  "floorplan-bad|$(MAKE) --no-print-directory check-floorplan-bad" \
  "spares-table|$(MAKE) --no-print-directory spare-coverage LEVEL=fdb_table SPARE_DEF=$(BUILD)/fdb_table/place.def" \
  "spares-bad|$(MAKE) --no-print-directory spare-coverage-bad LEVEL=fdb_table SPARE_DEF=$(BUILD)/fdb_table/place.def" \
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

# SIGN-OFF
# Both levels to GDS, the sign-off command at each level (partition first, since the top's levels check
# reads its report), then the project's own checks. Every level and check is run, and the target fails
# at the end if any of them failed.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := fourstate scan-shift slvt-top flat-timing spares

.PHONY: signoff signoff-table signoff-top slvt-top spares figures
signoff-table:
	$(MAKE) --no-print-directory final-table views-table eco-copy
	signoff run signoff/fdb_table.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(MAKE) --no-print-directory final-top eco-copy
	signoff run signoff/fdb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

slvt-top:
	python3 scripts/slvt_share.py $(TOP_FINAL).v $(BUILD)/fdb_table/final.v

# Spare coverage of both layouts, and the nearest free spare of each type on the top, reported with no
# limit.
spares:
	@$(MAKE) --no-print-directory spare-coverage LEVEL=fdb_table && $(MAKE) --no-print-directory spare-coverage LEVEL=fdb_top \
	  && $(MAKE) --no-print-directory spares-free LEVEL=fdb_top SPARE_DEF=$(TOP_FINAL).def

signoff:
	@failed=0; for step in signoff-table signoff-top $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step LEVEL=fdb_top; then echo "PASS $$step"; \
	  else echo "FAIL $$step"; failed=1; fi; \
	done; exit $$failed

# Pictures for the documents, scaled from the flow's own.
figures: $(BUILD)/fdb_table/final.png $(TOP_FINAL).png
	convert $(BUILD)/fdb_table/final.png -resize 400x doc/figures/fdb_table.png
	convert $(TOP_FINAL).png -resize 800x doc/figures/fdb_top.png
