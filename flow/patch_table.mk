.PHONY: patch-synth-table patch-table equiv-patch-table scan-shift-patch-table patch-timing-bad

PATCH_SOURCES := $(call eco_sources,$(TABLE_SOURCES))

# SYNTHESIS OF THE ECO
$(TABLE)/patch_synth.hash: FORCE
	$(call content_stamp,$@,$(PATCH_SOURCES) $(TABLE_SDC) tools/synth.tcl tools/flow.mk,$(THREADS) $(SYNTH_EFFORT))

$(TABLE)/patch_synth.v: $(TABLE)/patch_synth.hash
	@echo synthesis: $@
	@$(call synthesize,fdb_table,$(TABLE)/patch_synth,$(PATCH_SOURCES),$(TABLE_SDC),$(SRAM_LIBS),,)
	@cp $(TABLE)/patch_synth/netlist.v $@
	@$(call synth_summary,$(TABLE)/patch_synth)

patch-synth-table: $(TABLE)/patch_synth.v

# CHANGED CONES
$(TABLE)/patch_cones.hash: FORCE $(TABLE)/patch_synth.v $(TABLE)/final.odb
	$(call content_stamp,$@,$(TABLE)/synth.v $(TABLE)/patch_synth.v $(TABLE)/final.v scripts/eco_cones.py scripts/scan_chains.py,)

$(TABLE)/patch_cones.tcl: $(TABLE)/patch_cones.hash
	@echo cones: $@
	@python3 scripts/eco_cones.py $(TABLE)/synth.v $(TABLE)/patch_synth.v $(TABLE)/final.v \
	  $(addprefix --lib ,$(LIBS_SS) $(SRAM_LIBS)) --patch $@ --report $(TABLE)/patch_cones.rpt

# LAYOUT PATCH
$(TABLE)/patch.hash: FORCE $(TABLE)/final.odb $(TABLE)/patch_cones.tcl
	$(call content_stamp,$@,$(TABLE)/final.odb $(TABLE)/final.spef $(TABLE)/patch_cones.tcl $(TABLE_SDC) \
	  $(TABLE_MACRO_LEFS) $(TABLE_MACRO_LIBS_SS) $(FLOW_SCRIPTS) flow/lib/closing.tcl flow/fdb_table/setup.tcl \
	  flow/fdb_table/patch.tcl tools/flow.mk,$(THREADS))

$(TABLE)/patch.odb: $(TABLE)/patch.hash
	@echo layout: $@
	@$(call layout_env,TABLE) PATCH_CONES=$(TABLE)/patch_cones.tcl \
	  $(call layout,flow/fdb_table/patch.tcl,$(TABLE)/patch.log)

$(TABLE)/patch.v $(TABLE)/patch.def $(TABLE)/patch.spef: $(TABLE)/patch.odb
	@test -s $@

# EQUIVALENCE
# The patched netlist against the ECO's RTL, as equiv-table checks the release's placement.
equiv-patch-table: $(TABLE)/patch.v
	$(call equivalence,fdb_table,$(TABLE)/patch_equiv,$(TABLE)/patch.v,$(PATCH_SOURCES),$(SRAM_LIBS),clk,scan_out)

# TIMING OF THE PATCH
# Each mode and corner in a session of its own; the run fails if any of them misses.
PATCH_TIMING_RUNS := func:SS func:FF shift:SS shift:FF

# $(call patch_timing,NAME,SDC): reports NAME_MODE_CORNER.rpt and the summary NAME.rpt.
define patch_timing
	@for run in $(PATCH_TIMING_RUNS); do mode=$${run%:*}; corner=$${run#*:}; \
	  $(call layout_env,TABLE) FLOW_SDC=$(2) MODE=$$mode PATCH_CORNER=$$corner PATCH_REPORT=$(1) \
	  $(call layout,flow/fdb_table/patch_timing.tcl,$(TABLE)/$(1)_$${mode}_$${corner}.log) || \
	  { tail -5 $(TABLE)/$(1)_$${mode}_$${corner}.log; exit 1; }; \
	  head -1 $(TABLE)/$(1)_$${mode}_$${corner}.rpt; done > $(TABLE)/$(1).rpt.new
	@cat $(TABLE)/$(1).rpt.new
	@if awk '$$6 < 0 || $$8 < 0 { missed = 1 } END { exit !missed }' $(TABLE)/$(1).rpt.new; then \
	  echo "the patch misses timing"; rm $(TABLE)/$(1).rpt.new; exit 1; fi
	@mv $(TABLE)/$(1).rpt.new $(TABLE)/$(1).rpt
endef

$(TABLE)/patch_timing.hash: FORCE $(TABLE)/patch.odb
	$(call content_stamp,$@,$(TABLE)/patch.odb $(TABLE)/patch.spef $(TABLE_SDC) $(FLOW_SCRIPTS) flow/lib/closing.tcl \
	  flow/fdb_table/setup.tcl flow/fdb_table/patch_timing.tcl tools/flow.mk,$(THREADS))

$(TABLE)/patch_timing.rpt: $(TABLE)/patch_timing.hash
	@echo timing: $@
	$(call patch_timing,patch_timing,$(TABLE_SDC))

# A copy of the constraints with the core period cut to 600 ps must fail.
patch-timing-bad: $(TABLE)/patch.odb
	@mkdir -p $(TABLE)/patch_timing_bad
	@sed -e 's/^  set period 888$$/  set period 600/' $(TABLE_SDC) > $(TABLE)/patch_timing_bad/short_period.sdc
	@! cmp -s $(TABLE_SDC) $(TABLE)/patch_timing_bad/short_period.sdc || { echo "the period was not cut"; exit 1; }
	@if $(MAKE) --no-print-directory patch-timing-run PATCH_TIMING_NAME=patch_timing_bad/short_period \
	  PATCH_TIMING_SDC=$(TABLE)/patch_timing_bad/short_period.sdc; then \
	  echo "the patch met timing with a 600 ps period"; exit 1; fi; \
	  echo "the patch missed timing with a 600 ps period, as it must"

.PHONY: patch-timing-run
patch-timing-run:
	$(call patch_timing,$(PATCH_TIMING_NAME),$(PATCH_TIMING_SDC))

# GDS AND PICTURE OF THE PATCH
# Streamed as the release's GDS is, from the patched DEF.
$(TABLE)/patch_gds.hash: FORCE $(TABLE)/patch.def
	$(call content_stamp,$@,$(TABLE)/patch.def flow/lib/stream_gds.py $(TABLE_MACRO_LEFS),)

$(TABLE)/patch.gds: $(TABLE)/patch_gds.hash
	@echo gds: $@
	@$(PYTHON_EXE) flow/lib/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TABLE)/patch.def \
	  --top fdb_table --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(TABLE_MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fakeram.*' --out $@ > $(TABLE)/patch_gds.log 2>&1 || \
	  { tail -5 $(TABLE)/patch_gds.log; exit 1; }

$(TABLE)/patch_picture.hash: FORCE $(TABLE)/patch.def
	$(call content_stamp,$@,$(TABLE)/patch.def flow/lib/picture.tcl $(TABLE_MACRO_LEFS),)

$(TABLE)/patch.png: $(TABLE)/patch_picture.hash
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TABLE)/patch.def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_MACRO_LEFS='$(TABLE_MACRO_LEFS)' \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(TABLE)/patch_picture.log 2>&1

# SCAN CHAINS OF THE PATCH
# The patch step describes its chains as the placement step does, with the new flops counted.
scan-shift-patch-table: $(TABLE)/patch.v
	@$(MAKE) --no-print-directory scan-shift LEVEL=fdb_table SCAN_STAGE=patch SCAN_NETLISTS=$(TABLE)/patch.v \
	  SCAN_DESCRIPTION=$(TABLE)/patch.log

patch-table: $(TABLE)/patch.odb $(TABLE)/patch_timing.rpt $(TABLE)/patch.gds $(TABLE)/patch.png
	@cat $(TABLE)/patch.counts | head -5
