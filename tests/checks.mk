# THRESHOLD FLAVOUR SHARE
# NETLIST takes a Verilog netlist or a DEF, or several files that form one hierarchy (top first).

.PHONY: slvt-check slvt-check-bad

slvt-check:
	@if [ -z "$(NETLIST)" ]; then echo "SLVT share: cannot be counted, give NETLIST=FILE"; exit 2; fi
	@python3 scripts/slvt_share.py $(NETLIST)

# An over-limit netlist must fail with 1, and an empty or missing input with 2.
slvt-check-bad:
	@python3 scripts/slvt_share.py tests/cases/slvt_over_limit.v; status=$$?; \
	if [ $$status -ne 1 ]; then echo "slvt-check-bad FAIL: the over-limit case ended with $$status"; exit 1; fi
	@python3 scripts/slvt_share.py /dev/null; status=$$?; \
	if [ $$status -ne 2 ]; then echo "slvt-check-bad FAIL: the empty input ended with $$status"; exit 1; fi
	@python3 scripts/slvt_share.py tests/cases/no_such_netlist.v; status=$$?; \
	if [ $$status -ne 2 ]; then echo "slvt-check-bad FAIL: the missing input ended with $$status"; exit 1; fi
	@echo "slvt-check-bad: the over-limit, empty and missing inputs failed, as they must"

# SPARE CELL COVERAGE
# Every function cell of a level's final DEF must lie within the level's limit of a complete spare
# cluster. The partition's spares appear in its own DEF only, so each level is checked on its own.
SPARE_LIMIT_UM_fdb_table := 15
SPARE_LIMIT_UM_fdb_top := 20
SPARE_DEF = $(BUILD)/$(LEVEL)/final.def
SPARE_LEFS = $(CELL_LEFS) $(SRAM_LEFS) $(if $(filter fdb_top,$(LEVEL)),$(TOP_MACRO_LEFS))
SPARE_BAD = $(BUILD)/checks/spare_$(LEVEL)_bad
spare_coverage = python3 scripts/spare_coverage.py $(1) $(addprefix --lef ,$(SPARE_LEFS)) --limit-um $(SPARE_LIMIT_UM_$(LEVEL))

.PHONY: spare-coverage spare-coverage-bad spare-level

spare-level:
	@if [ -z "$(SPARE_LIMIT_UM_$(LEVEL))" ]; then \
	  echo "SPARE COVERAGE FAIL: LEVEL is '$(LEVEL)', give LEVEL=fdb_table or LEVEL=fdb_top"; exit 2; fi

spare-coverage: spare-level
	@$(call spare_coverage,$(SPARE_DEF))

# A copy without the cluster whose loss leaves a cell farthest from the rest must fail with 1, and a
# missing DEF with 2. The level's own DEF must pass first, or the copy proves nothing.
spare-coverage-bad: spare-level
	@$(call spare_coverage,$(SPARE_DEF)) > /dev/null; status=$$?; \
	if [ $$status -ne 0 ]; then echo "spare-coverage-bad FAIL: $(SPARE_DEF) itself ended with $$status"; exit 1; fi
	@mkdir -p $(SPARE_BAD)
	@python3 tests/cases/spare_drop_cluster.py $(SPARE_DEF) $(SPARE_BAD)/final.def $(addprefix --lef ,$(SPARE_LEFS))
	@$(call spare_coverage,$(SPARE_BAD)/final.def) > $(SPARE_BAD)/coverage.log; status=$$?; \
	grep -E '^(worst distance|fault|SPARE COVERAGE)' $(SPARE_BAD)/coverage.log; \
	if [ $$status -ne 1 ]; then echo "spare-coverage-bad FAIL: the copy without a cluster ended with $$status"; exit 1; fi
	@$(call spare_coverage,$(SPARE_BAD)/no_such.def) > /dev/null; status=$$?; \
	if [ $$status -ne 2 ]; then echo "spare-coverage-bad FAIL: the missing DEF ended with $$status"; exit 1; fi
	@echo "spare-coverage-bad: the copy without a cluster and the missing DEF of $(LEVEL) failed, as they must"

# FREE SPARES
# The coverage limit holds on a layout as built. A layout that a metal-only change has used spares of is
# only reported: the nearest free spare of each type and the clusters that the change used.
spare_free = python3 scripts/spare_coverage.py $(1) $(addprefix --lef ,$(SPARE_LEFS)) --free-report
SPARE_FREE_OUT = $(BUILD)/checks/spares_free_$(notdir $(patsubst %/,%,$(dir $(SPARE_DEF)))).txt

.PHONY: spares-free spares-free-bad

spares-free: spare-level
	@mkdir -p $(BUILD)/checks
	@set -o pipefail; $(call spare_free,$(SPARE_DEF)) | tee $(SPARE_FREE_OUT)

# A missing DEF, one cut short and one without its spares must end with 2. The level's own DEF must be
# reported first, or the copies prove nothing.
spares-free-bad: spare-level
	@$(call spare_free,$(SPARE_DEF)) > /dev/null; status=$$?; \
	if [ $$status -ne 0 ]; then echo "spares-free-bad FAIL: $(SPARE_DEF) itself ended with $$status"; exit 1; fi
	@mkdir -p $(SPARE_BAD)
	@$(call spare_free,$(SPARE_BAD)/no_such.def); status=$$?; \
	if [ $$status -ne 2 ]; then echo "spares-free-bad FAIL: the missing DEF ended with $$status"; exit 1; fi
	@head -n 2000 $(SPARE_DEF) > $(SPARE_BAD)/cut.def
	@$(call spare_free,$(SPARE_BAD)/cut.def); status=$$?; \
	if [ $$status -ne 2 ]; then echo "spares-free-bad FAIL: the DEF cut short ended with $$status"; exit 1; fi
	@awk 'NR == FNR { if ($$1 == "COMPONENTS") inside = 1; else if ($$1 == "END") inside = 0; \
	  else if (inside && $$1 == "-" && $$2 ~ /^spare_/) spares++; next } \
	  $$1 == "COMPONENTS" { print "COMPONENTS", $$2 - spares, ";"; inside = 1; next } \
	  $$1 == "END" { inside = 0 } \
	  !(inside && $$1 == "-" && $$2 ~ /^spare_/)' $(SPARE_DEF) $(SPARE_DEF) > $(SPARE_BAD)/no_spares.def
	@$(call spare_free,$(SPARE_BAD)/no_spares.def); status=$$?; \
	if [ $$status -ne 2 ]; then echo "spares-free-bad FAIL: the DEF without spares ended with $$status"; exit 1; fi
	@echo "spares-free-bad: the missing DEF, the DEF cut short and the DEF without spares of $(LEVEL) failed, as they must"

# LEARN QUEUE LOCKSTEP
# The queue against release 1.1's under random stimulus, output by output. The bad case breaks one
# of the compares made a cycle ahead (a place that is refilled keeps its old compare) and must fail.
LOCKSTEP := $(BUILD)/queue_lockstep
LOCKSTEP_FILES := rtl/fdb_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/fdb_clock_gate.sv \
  tests/fixtures/fdb_table_queue_r11.sv tests/queue_lockstep_tb.sv
LOCKSTEP_SEEDS ?= 1 2 3

.PHONY: queue-lockstep queue-lockstep-bad queue-fixture

# $(call lockstep_run,FOLDER,QUEUE SOURCE)
define lockstep_run
	@mkdir -p $(1)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module queue_lockstep_tb \
	  -Mdir $(1)/obj -o lockstep $(LOCKSTEP_FILES) $(2) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@failed=0; for seed in $(LOCKSTEP_SEEDS); do \
	  $(1)/obj/lockstep +seed=$$seed > $(1)/seed$$seed.log 2>&1; grep -h '^queue lockstep\|^ERROR' $(1)/seed$$seed.log | head -3; \
	  grep -q '^LOCKSTEP PASS' $(1)/seed$$seed.log || failed=1; done; exit $$failed
endef

queue-lockstep:
	$(call lockstep_run,$(LOCKSTEP),rtl/fdb_table_queue.sv)

queue-lockstep-bad:
	@mkdir -p $(LOCKSTEP)/bad
	@sed 's/normal_equal\[place\] <= normal_alloc\[place\] ? slot_repeats : normal_ahead_equal\[place\];/normal_equal[place] <= normal_ahead_equal[place];/' \
	  rtl/fdb_table_queue.sv > $(LOCKSTEP)/bad/fdb_table_queue.sv
	@! cmp -s rtl/fdb_table_queue.sv $(LOCKSTEP)/bad/fdb_table_queue.sv || { echo "queue-lockstep-bad: the queue was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory lockstep-bad-run LOCKSTEP_SEEDS=1; then \
	  echo "queue-lockstep-bad: the broken queue passed"; exit 1; fi
	@echo "queue-lockstep-bad: the broken queue failed the lockstep, as it must"

.PHONY: lockstep-bad-run
lockstep-bad-run:
	$(call lockstep_run,$(LOCKSTEP)/bad,$(LOCKSTEP)/bad/fdb_table_queue.sv)

queue-fixture:
	@{ echo "// Release 1.1's learn queue (commit 8ec2a68, eco/fdb_table_queue.sv) with the module renamed; generated by make queue-fixture, do not edit."; \
	  git show 8ec2a68:eco/fdb_table_queue.sv | sed '1d; s/^module fdb_table_queue (/module fdb_table_queue_r11 (/'; } \
	  > tests/fixtures/fdb_table_queue_r11.sv

# DIAGNOSTIC CONFIGURATIONS
# Coverage and mutants without the plants run, which fails at 0.800 ns; not a sign-off.
.PHONY: diagnostic-configs diagnostic-table diagnostic-top
diagnostic-configs:
	python3 scripts/diagnostic_configs.py

diagnostic-table: diagnostic-configs
	signoff run signoff/diagnostic/fdb_table_no_plants.toml -j $(THREADS) --only coverage,mutants --out $(BUILD)/signoff/diagnostic_table

diagnostic-top: diagnostic-configs
	signoff run signoff/diagnostic/fdb_top_no_plants.toml -j $(THREADS) --only coverage,mutants --out $(BUILD)/signoff/diagnostic_top

# FLAG MISTAKES
# Release 2.3's RTL with one planted mistake in the flag's logic per copy, each against the normal
# bench. Every copy must fail some bench run. A copy that passes, a bench that could not be built or
# run and a missing report all fail the target.
FLAG_MISTAKES := $(basename $(notdir $(wildcard tests/cases/flag_mistakes/*.patch)))
FLAG_MISTAKE_COPIES := $(BUILD)/flag_mistakes
FLAG_MISTAKE_JOBS ?= 2

.PHONY: flag-mistake-copies flag-mistake-configs flag-mistakes $(addprefix flag-mistake-,$(FLAG_MISTAKES))

$(FLAG_MISTAKE_COPIES)/%/copy.done: tests/cases/flag_mistakes/%.patch $(ECO_DIR)/copy.done
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r $(ECO_DIR)/rtl $(@D)/
	@patch -p0 --fuzz=0 --no-backup-if-mismatch -s -d $(@D) < $< || { echo "flag-mistakes: $< does not apply to $(ECO_DIR)/rtl"; exit 1; }
	@! diff -rq $(ECO_DIR)/rtl $(@D)/rtl > /dev/null || { echo "flag-mistakes: $< changed nothing"; exit 1; }
	@touch $@

flag-mistake-copies: $(addprefix $(FLAG_MISTAKE_COPIES)/,$(addsuffix /copy.done,$(FLAG_MISTAKES)))

flag-mistake-configs:
	python3 scripts/flag_mistakes.py configs

$(addprefix flag-mistake-,$(FLAG_MISTAKES)): flag-mistake-%: $(FLAG_MISTAKE_COPIES)/%/copy.done
	@rm -rf $(BUILD)/signoff/mistake_$*
	@signoff run signoff/diagnostic/fdb_top_mistake_$*.toml -j $(THREADS) --only bench --out $(BUILD)/signoff/mistake_$* \
	  > $(FLAG_MISTAKE_COPIES)/$*/signoff.log 2>&1; tail -1 $(FLAG_MISTAKE_COPIES)/$*/signoff.log

# Two copies at a time. Each verdict is read from the copy's own report, since the sign-off command
# ends with 1 both for a bench that fails and for one that could not be built.
flag-mistakes: flag-mistake-configs flag-mistake-copies
	@$(MAKE) --no-print-directory -k -j $(FLAG_MISTAKE_JOBS) $(addprefix flag-mistake-,$(FLAG_MISTAKES))
	@failed=0; for name in $(FLAG_MISTAKES); do \
	  python3 scripts/flag_mistakes.py judge $$name $(BUILD)/signoff/mistake_$$name || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flag-mistakes FAIL: a copy passed the bench or was not judged"; exit 1; fi; \
	echo "flag-mistakes: all $(words $(FLAG_MISTAKES)) copies failed the bench, as they must"
