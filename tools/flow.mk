# SYNTHESIS, LAYOUT AND EQUIVALENCE COMMANDS
# flow/flow.mk names the steps and their inputs; the commands that run them stand here.

SYNTH_EFFORT ?= 2
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Synthesis of one level: $(call synthesize,TOP,OUT,SOURCES,SDC,MACRO_LIBS,BLACKBOXES,KEPT_MODULES)
synthesize = mkdir -p $(2) && SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
  SYNTH_LIBS='$(LIBS_SS)' SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOX='$(6)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
  SYNTH_KEEP_MODULES='$(7)' THREADS='$(THREADS)' \
  gatesyn tools/synth.tcl > $(2)/synth.log 2>&1

# Cell count, area and SLVT share of a synthesized level, from its cell report.
synth_summary = awk '/ cells$$/ && !total { total = $$1; area = $$2 } /_SL$$/ { slvt += $$1 } \
  /DFF|SDF/ { regs += $$1 } /fakeram|fdb_table/ { macros += $$1; macro_area += $$2 } \
  END { printf "synthesis: %d cells (%d macros), %.1f um2 of standard cells, %d registers, SLVT %.1f%%\n", \
  total - macros, macros, area - macro_area, regs, 100 * slvt / (total - macros) }' $(1)/cells.rpt

# Layout step: $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# A constraint that matches nothing is only a warning in the timer: the log of the step must hold none.
check_constraint_matches = ! grep -E 'STA-036[0-9]' $(1)

# EQUIVALENCE
# The checker refuses paths through links, so it runs in the real folder with its inputs one level below.
EQ_WALL ?= 900

# $(call equivalence,TOP,FOLDER,NETLIST,SOURCES,MACRO_LIBS,CLOCKS,REMOVED_PORTS)
define equivalence
	@echo equivalence: $(3)
	@set -e; folder=$$(realpath -m $(2)); rm -rf $$folder; mkdir -p $$folder/in; \
	gatesyn ref --top $(1) $(addprefix --lib ,$(LIBS_SS) $(5)) $(addprefix --remove-port ,$(7)) \
	  -o $$folder/in/ref.v --findings $$folder/in/findings.txt $(4) > $$folder/ref.log 2>&1; \
	python3 tools/drop_ports.py $(3) $$folder/in/net.v $(7); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SS) $(5),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(6))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	  echo "budget_wall_s: $(EQ_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$folder/job.yaml; \
	cd $$folder; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict' run.log || tail -3 run.log; exit $$status
endef

comma := ,
space := $(empty) $(empty)
