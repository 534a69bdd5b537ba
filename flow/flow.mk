.DELETE_ON_ERROR:
.PHONY: FORCE synth synth-table synth-top floorplan-table floorplan-top place-table place-top place \
  cts-table route-table final-table cts-top route-top final-top flat-timing flat-timing-bad \
  views-table ci-flow equiv-table check-floorplan check-floorplan-top check-floorplan-bad ci-checks-table ci-checks-top

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
LIBS_SS := $(call corner_libs,SS)
LIBS_FF := $(call corner_libs,FF)
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib

# SOURCES
# Packages come first; the table level leaves out what only the top holds.
RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_TOP_ONLY := rtl/fdb_top.sv $(wildcard rtl/fdb_spine*.sv rtl/fdb_mgmt_*.sv)
TABLE_SOURCES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES) $(RTL_TOP_ONLY),$(sort $(wildcard rtl/*.sv)))
TOP_SOURCES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES) rtl/fdb_table%,$(sort $(wildcard rtl/*.sv)))
TABLE_SDC ?= constraints/fdb_table.sdc
TOP_SDC ?= constraints/fdb_top.sdc

TABLE := $(BUILD)/fdb_table
TOP := $(BUILD)/fdb_top
TOP_FINAL := $(TOP)/final
FLOW_SCRIPTS := flow/lib/flow.tcl flow/lib/checks.tcl flow/lib/spares.tcl $(sort $(wildcard flow/scan/*.tcl))

# CONTENT STAMPS
# A stamp changes only when the content of its inputs or settings changes, so a step is redone for
# new content and never for a new date alone.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

# SYNTHESIS
$(TABLE)/synth.hash: FORCE
	$(call content_stamp,$@,$(TABLE_SOURCES) $(TABLE_SDC) tools/synth.tcl tools/flow.mk,$(THREADS) $(SYNTH_EFFORT))

$(TABLE)/synth.v: $(TABLE)/synth.hash
	@echo synthesis: $@
	@$(call synthesize,fdb_table,$(TABLE)/synth,$(TABLE_SOURCES),$(TABLE_SDC),$(SRAM_LIBS),,)
	@cp $(TABLE)/synth/netlist.v $@
	@$(call synth_summary,$(TABLE)/synth)

# The top is synthesized from the patched copy below, which holds the release RTL.
$(TOP)/synth.hash: FORCE $(ECO_DIR)/copy.done $(TABLE)/fdb_table_SS.lib
	$(call content_stamp,$@,$(TOP_RELEASE_SOURCES) $(TOP_SDC) $(TABLE)/fdb_table_SS.lib tools/synth.tcl tools/flow.mk,$(THREADS) $(SYNTH_EFFORT))

$(TOP)/synth.v: $(TOP)/synth.hash
	@echo synthesis: $@
	@$(call synthesize,fdb_top,$(TOP)/synth,$(TOP_RELEASE_SOURCES),$(TOP_SDC),$(TABLE)/fdb_table_SS.lib,,fdb_sync fdb_reset_sync)
	@cp $(TOP)/synth/netlist.v $@
	@$(call synth_summary,$(TOP)/synth)

synth-table: $(TABLE)/synth.v
synth-top: $(TOP)/synth.v
synth: synth-table synth-top

# RELEASE SOURCES
# rtl/ and tb/ hold release 2.2 as the lock has it, with the later changes to the top's own files. eco/
# holds release 2.3's change as patches, which make applies to a copy; the design descriptions, the
# bench, the top's synthesis and the checks of the RTL read the copy.
.PHONY: eco-copy

ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv)) $(ECO_PATCHES)

$(ECO_DIR)/copy.hash: FORCE
	$(call content_stamp,$@,$(ECO_INPUTS),)

$(ECO_DIR)/copy.done: $(ECO_DIR)/copy.hash
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb && cp -r rtl tb $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do test -f $$patch || { echo "eco: no $$patch"; exit 1; }; \
	  if [ -s $$patch ]; then patch -p0 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_DIR) < $$patch || \
	    { echo "eco: $$patch does not apply to rtl/ and tb/"; exit 1; }; fi; done
	@echo "eco: $(ECO_PATCHES) applied to a copy in $(ECO_DIR)"
	@touch $@

eco-copy: $(ECO_DIR)/copy.done

TOP_RELEASE_SOURCES = $(addprefix $(ECO_DIR)/,$(TOP_SOURCES))

# LAYOUT STEPS
layout_env = FLOW_BUILD=$($(1)) FLOW_NETLIST=$($(1))/synth.v FLOW_SDC=$($(1)_SDC) FLOW_THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LIBS_SS='$(LIBS_SS)' FLOW_LIBS_FF='$(LIBS_FF)' \
  FLOW_MACRO_LEFS='$($(1)_MACRO_LEFS)' FLOW_MACRO_LIBS_SS='$($(1)_MACRO_LIBS_SS)' \
  FLOW_MACRO_LIBS_FF='$($(1)_MACRO_LIBS_FF)' FLOW_HELD_PINS='$($(1)_HELD_PINS)' \
  FLOW_PARTITION_SLACKS='$($(1)_PARTITION_SLACKS)'

TABLE_MACRO_LEFS := $(SRAM_LEFS)
TABLE_MACRO_LIBS_SS := $(SRAM_LIBS)
TABLE_MACRO_LIBS_FF := $(SRAM_LIBS)
# The partition's pins stay where its committed abstract has them; the top's are placed.
TABLE_HELD_PINS ?= views/fdb_table.lef
TOP_HELD_PINS :=
TOP_MACRO_LEFS := $(TABLE)/fdb_table.lef
TOP_MACRO_LIBS_SS := $(TABLE)/fdb_table_SS.lib
TOP_MACRO_LIBS_FF := $(TABLE)/fdb_table_FF.lib
# The top's hold repair keeps partition inputs within their budgets, from the partition's input slacks.
TABLE_PARTITION_SLACKS :=
TOP_PARTITION_SLACKS := $(TABLE)/final.input_slack.rpt

# $(call layout_step,LEVEL,STEP,INPUT)
define layout_step
$$($(1))/$(2).hash: FORCE $(3) $$($(1)_MACRO_LIBS_SS) $$($(1)_MACRO_LIBS_FF)
	$$(call content_stamp,$$@,$(3) $$($(1)_SDC) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS_SS) $$($(1)_MACRO_LIBS_FF) $$(FLOW_SCRIPTS) flow/$$($(1)_DESIGN)/setup.tcl flow/$$($(1)_DESIGN)/$(2).tcl tools/flow.mk,$$(THREADS))

$$($(1))/$(2).odb: $$($(1))/$(2).hash
	@echo layout: $$@
	@$$(call layout_env,$(1)) $$(call layout,flow/$$($(1)_DESIGN)/$(2).tcl,$$($(1))/$(2).log)
endef

TABLE_DESIGN := fdb_table
TOP_DESIGN := fdb_top
$(eval $(call layout_step,TABLE,floorplan,$(TABLE)/synth.v $(TABLE_HELD_PINS)))
$(eval $(call layout_step,TABLE,pdn,$(TABLE)/floorplan.odb))
$(eval $(call layout_step,TABLE,place,$(TABLE)/pdn.odb))
$(eval $(call layout_step,TABLE,cts,$(TABLE)/place.odb flow/lib/closing.tcl))
$(eval $(call layout_step,TABLE,route,$(TABLE)/cts.odb flow/lib/closing.tcl))
$(eval $(call layout_step,TABLE,eco,$(TABLE)/route.odb flow/lib/closing.tcl))
$(eval $(call layout_step,TABLE,final,$(TABLE)/eco.odb flow/lib/closing.tcl))
$(eval $(call layout_step,TOP,floorplan,$(TOP)/synth.v $(TOP_MACRO_LEFS)))
$(eval $(call layout_step,TOP,pdn,$(TOP)/floorplan.odb))
$(eval $(call layout_step,TOP,place,$(TOP)/pdn.odb))
$(eval $(call layout_step,TOP,cts,$(TOP)/place.odb $(TOP_PARTITION_SLACKS) flow/lib/top_flow.tcl tools/top_layout.tcl))
$(eval $(call layout_step,TOP,route,$(TOP)/cts.odb flow/lib/top_flow.tcl tools/top_layout.tcl))
$(eval $(call layout_step,TOP,eco,$(TOP)/route.odb $(TOP_PARTITION_SLACKS) flow/lib/top_flow.tcl tools/top_layout.tcl))
$(eval $(call layout_step,TOP,final,$(TOP)/eco.odb flow/lib/top_flow.tcl tools/top_layout.tcl))

floorplan-table: $(TABLE)/pdn.odb
floorplan-top: $(TOP)/pdn.odb
place-table: $(TABLE)/place.odb $(TABLE)/place.png
cts-table: $(TABLE)/cts.odb
route-table: $(TABLE)/eco.odb
final-table: $(TABLE)/final.gds $(TABLE)/final.png
place-top: $(TOP)/place.odb $(TOP)/place.png
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/eco.odb
final-top: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.png
place: place-table place-top

# PARTITION VIEWS
# Each corner's timing view is written in a session of its own, from constraints without driving
# cells, which the view writer would add to every arc.
# They are taken from the routed database and its extracted wires, with pin maps for both orientations.
LIBS_TT := $(call corner_libs,TT)

$(TABLE)/views.hash: FORCE $(TABLE)/final.odb
	$(call content_stamp,$@,$(TABLE)/final.odb $(TABLE)/final.spef $(TABLE_SDC) $(FLOW_SCRIPTS) flow/fdb_table/views.tcl tools/flow.mk,$(THREADS))

$(TABLE)/fdb_table_%.lib: $(TABLE)/views.hash
	@echo views: $@
	@$(call layout_env,TABLE) FLOW_CORNER=$* WRITE_VIEWS=1 FLOW_LIBS_TT='$(LIBS_TT)' FLOW_MACRO_LIBS_TT='$(SRAM_LIBS)' \
	  $(call layout,flow/fdb_table/views.tcl,$(TABLE)/views_$*.log)

$(TOP_PARTITION_SLACKS): $(TABLE)/final.odb
	@test -s $@

$(TABLE)/fdb_table.lef $(TABLE)/views/fdb_table_pins_R0.txt $(TABLE)/views/fdb_table_pins_MY.txt: $(TABLE)/fdb_table_SS.lib
	@test -s $@

views-table: $(TABLE)/fdb_table_SS.lib $(TABLE)/fdb_table_TT.lib $(TABLE)/fdb_table_FF.lib $(TABLE)/fdb_table.lef \
  $(TABLE)/views/fdb_table_pins_R0.txt $(TABLE)/views/fdb_table_pins_MY.txt

# PARTITION GDS
# The fakeram macros have no layout in the kit, so they stay black boxes drawn by their pins.
PYTHON_EXE ?= python3
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TABLE)/final.gds: $(TABLE)/final.odb flow/lib/stream_gds.py
	@echo gds: $@
	@$(PYTHON_EXE) flow/lib/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TABLE)/final.def \
	  --top fdb_table --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(TABLE_MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fakeram.*' --out $@ > $(TABLE)/final_gds.log 2>&1 || \
	  { tail -5 $(TABLE)/final_gds.log; exit 1; }

$(TABLE)/final.png: $(TABLE)/final.odb
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TABLE)/final.def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_MACRO_LEFS='$(TABLE_MACRO_LEFS)' \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(TABLE)/final_picture.log 2>&1

# PICTURES
$(BUILD)/%/place.png: $(BUILD)/%/place.odb
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/$*/place.def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_MACRO_LEFS='$(if $(filter fdb_top,$*),$(TOP_MACRO_LEFS),$(TABLE_MACRO_LEFS))' \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$*/picture.log 2>&1

# CONTINUOUS INTEGRATION
ci-checks-table: $(TABLE)/place.odb
	@$(call layout_env,TABLE) $(call layout,flow/lib/ci_checks.tcl,$(TABLE)/ci_checks.log); \
	  status=$$?; grep -E '^checks:|^Error' $(TABLE)/ci_checks.log; exit $$status
	@$(call check_constraint_matches,$(TABLE)/ci_checks.log $(TABLE)/floorplan.log $(TABLE)/place.log)

ci-checks-top: $(TOP)/place.odb
	@$(call layout_env,TOP) $(call layout,flow/lib/ci_checks.tcl,$(TOP)/ci_checks.log); \
	  status=$$?; grep -E '^checks:|^Error' $(TOP)/ci_checks.log; exit $$status
	@$(call check_constraint_matches,$(TOP)/ci_checks.log $(TOP)/floorplan.log $(TOP)/place.log)

equiv-table: $(TABLE)/place.odb
	$(call equivalence,fdb_table,$(TABLE)/equiv,$(TABLE)/place.v,$(TABLE_SOURCES),$(SRAM_LIBS),clk,scan_out)

ci-flow: ci-checks-table check-floorplan equiv-table

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(TABLE)/place.odb
	@$(call layout_env,TABLE) FLOW_CHECK_DB=$(TABLE)/place.odb FLOW_CHECK_LEVEL=fdb_table \
	  $(call layout,tests/check_floorplan.tcl,$(TABLE)/check_floorplan.log); \
	  status=$$?; grep -E '^(pass|FAIL)' $(TABLE)/check_floorplan.log; exit $$status

check-floorplan-top: $(TOP)/place.odb
	@$(call layout_env,TOP) FLOW_CHECK_DB=$(TOP)/place.odb FLOW_CHECK_LEVEL=fdb_top \
	  $(call layout,tests/check_floorplan.tcl,$(TOP)/check_floorplan.log); \
	  status=$$?; grep -E '^(pass|FAIL)' $(TOP)/check_floorplan.log; exit $$status

check-floorplan-bad: $(TABLE)/place.odb
	@$(call layout_env,TABLE) FLOW_CHECK_DB=$(TABLE)/place.odb FLOW_CHECK_LEVEL=fdb_table \
	  FLOW_CHECK_CASE=tests/cases/floorplan_bad.tcl \
	  $(call layout,tests/check_floorplan.tcl,$(TABLE)/check_floorplan_bad.log); \
	  status=$$?; grep -E '^(pass|FAIL)' $(TABLE)/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the bad case passed the floorplan check"; exit 1; fi; \
	  for check in pins_north orientation_fakeram_256x128 'chain scan_in\[0\]'; do \
	    grep -q "^FAIL $$check" $(TABLE)/check_floorplan_bad.log || \
	      { echo "the bad case ended with $$status but not on $$check"; exit 1; }; done; \
	  echo "the bad case failed the floorplan check on each of its faults, as it must"

# TOP GDS, PICTURE AND FLAT TIMING
# The top's DEF is streamed with the kit's cells and an empty partition cell. The partition's GDS then
# overwrites that cell and the standard cells that both levels use, so that no shape is doubled.
TABLE_GDS ?= $(TABLE)/final.gds

$(TOP)/final.gds: $(TOP)/final.odb $(TABLE_GDS) flow/lib/stream_gds.py
	@echo gds: $@
	@$(PYTHON_EXE) flow/lib/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP)/final.def \
	  --top $(TOP_DESIGN) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(abspath $(TOP_MACRO_LEFS)) \
	  --gds $(CELL_GDS) --allow-empty $(TABLE_DESIGN) --out $(TOP)/final_cells.gds > $(TOP)/final_gds.log 2>&1 || \
	  { tail -5 $(TOP)/final_gds.log; exit 1; }
	@strm2gds --blend-mode=1 $(TOP)/final_cells.gds+$(TABLE_GDS) $@ >> $(TOP)/final_gds.log 2>&1 || \
	  { tail -5 $(TOP)/final_gds.log; exit 1; }

$(TOP)/final.png: $(TOP)/final.odb
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP)/final.def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(TOP)/final_picture.log 2>&1

# Each mode and corner is timed in a session of its own, and the run fails if any of them fails.
FLAT := $(BUILD)/flat
FLAT_SDC ?= $(TOP_SDC)
FLAT_TOP_NETLIST ?= $(TOP_FINAL).v
FLAT_TABLE_NETLIST ?= $(TABLE)/final.v
FLAT_TOP_SPEF ?= $(TOP_FINAL).spef
FLAT_TABLE_SPEF ?= $(TABLE)/final.spef
FLAT_RUNS ?= func:SS func:FF shift:SS shift:FF
FLAT_OUT ?= $(FLAT)

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; for run in $(FLAT_RUNS); do mode=$${run%:*}; corner=$${run#*:}; \
	  rm -f $(FLAT_OUT)/$${mode}_$${corner}.rpt; \
	  FLOW_THREADS=$(THREADS) FLOW_LIBS_SS='$(LIBS_SS)' FLOW_LIBS_FF='$(LIBS_FF)' FLAT_SRAM_LIBS='$(SRAM_LIBS)' \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TABLE_NETLIST=$(FLAT_TABLE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TABLE_SPEF=$(FLAT_TABLE_SPEF) FLAT_SDC=$(FLAT_SDC) \
	  MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_OUT)/$${mode}_$${corner}.rpt \
	  $(call layout,scripts/flat_timing.tcl,$(FLAT_OUT)/$${mode}_$${corner}.log) || status=1; \
	  grep -h '^flat timing' $(FLAT_OUT)/$${mode}_$${corner}.log; done; \
	  for run in $(FLAT_RUNS); do file=$(FLAT_OUT)/$${run%:*}_$${run#*:}.rpt; \
	  if [ -s $$file ]; then cat $$file; else echo "$$run: no figures"; fi; done > $(FLAT_OUT)/flat_timing.rpt; \
	  exit $$status

# A copy of the constraints with the core period cut to 600 ps must fail, and so must one in which
# u_pipe0's clock tree is half as slow again, on that copy's clock offset.
flat-timing-bad: FLAT_OUT := $(FLAT)/bad
flat-timing-bad:
	@mkdir -p $(FLAT_OUT)
	@sed -e 's/^  set period 800$$/  set period 600/' $(TOP_SDC) > $(FLAT_OUT)/fdb_top_short_period.sdc
	@! cmp -s $(TOP_SDC) $(FLAT_OUT)/fdb_top_short_period.sdc || { echo "the period was not cut"; exit 1; }
	@if $(MAKE) --no-print-directory flat-timing FLAT_RUNS=func:SS FLAT_OUT=$(FLAT_OUT) \
	  FLAT_SDC=$(FLAT_OUT)/fdb_top_short_period.sdc; then \
	  echo "flat timing passed with a 600 ps period"; exit 1; fi; \
	  echo "flat timing failed with a 600 ps period, as it must"
	@{ cat $(TOP_SDC); \
	  echo 'set_timing_derate -early 1.5 -cell_delay [get_cells u_pipe0/clkbuf*]'; \
	  echo 'set_timing_derate -late 1.5 -cell_delay [get_cells u_pipe0/clkbuf*]'; } > $(FLAT_OUT)/fdb_top_slow_partition_tree.sdc
	@if $(MAKE) --no-print-directory flat-timing FLAT_RUNS=func:FF FLAT_OUT=$(FLAT_OUT)/tree \
	  FLAT_SDC=$(FLAT_OUT)/fdb_top_slow_partition_tree.sdc > $(FLAT_OUT)/tree.log 2>&1; then \
	  echo "flat timing passed with u_pipe0's tree half as slow again"; exit 1; fi; \
	  grep -h 'clock u_pipe0 .*OUTSIDE' $(FLAT_OUT)/tree/func_FF.log || \
	  { echo "flat timing failed, but not on u_pipe0's clock offset"; tail -3 $(FLAT_OUT)/tree.log; exit 1; }; \
	  echo "flat timing failed on u_pipe0's clock offset, as it must"

# METAL-ONLY TRIAL
# A change with the spare cells alone, on the routed partition as it stands, in a folder of its own.
# The trial never remakes the partition: make final-table comes first. The first session makes the
# change and routes its nets, the second holds every other net where the router moved one (or always,
# with METAL_HOLD=1), and the third writes the database, the netlist and the reports.
.PHONY: metal-table metal-trial-config metal-trial-signoff metal-wires metal-wires-bad
METAL := $(BUILD)/fdb_table_metal
METAL_START := $(TABLE)/final
METAL_HOLD ?= 0
METAL_SCRIPTS := $(FLOW_SCRIPTS) flow/lib/closing.tcl flow/lib/metal_eco.tcl flow/fdb_table/setup.tcl
metal_env = $(call layout_env,TABLE) FLOW_BUILD=$(METAL) FLOW_START=$(METAL_START) FLOW_METAL_HOLD=$(METAL_HOLD)

$(METAL)/route.hash: FORCE
	@for file in $(METAL_START).odb $(METAL_START).def $(METAL_START).spef; do test -s $$file || \
	  { echo "metal: no $$file; the routed partition comes first (make final-table)"; exit 1; }; done
	$(call content_stamp,$@,$(METAL_START).odb $(METAL_START).def $(METAL_START).spef $(TABLE_SDC) $(TABLE_MACRO_LEFS) $(TABLE_MACRO_LIBS_SS) $(METAL_SCRIPTS) flow/fdb_table/metal.tcl flow/fdb_table/metal_fix.tcl tools/flow.mk,$(THREADS))

$(METAL)/metal_routed.def: $(METAL)/route.hash
	@echo layout: $@
	@$(metal_env) $(call layout,flow/fdb_table/metal.tcl,$(METAL)/metal.log)

$(METAL)/hold.hash: FORCE $(METAL)/metal_routed.def
	$(call content_stamp,$@,$(METAL)/metal_routed.def $(METAL)/metal_patched.def $(METAL)/metal.touched $(METAL)/metal.moved $(METAL_SCRIPTS) flow/fdb_table/metal_hold.tcl tools/flow.mk,$(THREADS) $(METAL_HOLD))

$(METAL)/metal.def: $(METAL)/hold.hash
	@echo layout: $@
	@$(metal_env) $(call layout,flow/fdb_table/metal_hold.tcl,$(METAL)/metal_hold.log)

$(METAL)/final.hash: FORCE $(METAL)/metal.def
	$(call content_stamp,$@,$(METAL)/metal.def $(METAL)/metal.touched $(METAL_START).def $(TABLE_SDC) $(TABLE_MACRO_LEFS) $(TABLE_MACRO_LIBS_SS) $(METAL_SCRIPTS) flow/fdb_table/metal_final.tcl tools/flow.mk,$(THREADS))

$(METAL)/metal.odb: $(METAL)/final.hash
	@echo layout: $@
	@$(metal_env) $(call layout,flow/fdb_table/metal_final.tcl,$(METAL)/metal_final.log)

$(METAL)/metal.gds: $(METAL)/metal.odb flow/lib/stream_gds.py
	@echo gds: $@
	@$(PYTHON_EXE) flow/lib/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(METAL)/metal.def \
	  --top fdb_table --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(TABLE_MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fakeram.*' --out $@ > $(METAL)/metal_gds.log 2>&1 || \
	  { tail -5 $(METAL)/metal_gds.log; exit 1; }

metal-table: $(METAL)/metal.odb $(METAL)/metal.gds

# Every net outside the change must keep the start's wires, and a copy with one such wire moved must fail.
metal_wires_env = CHECK_START_DEF=$(METAL_START).def CHECK_DEF=$(METAL)/metal.def CHECK_TOUCHED=$(METAL)/metal.touched

metal-wires: $(METAL)/metal.odb
	@$(metal_wires_env) $(call layout,tests/check_metal_wires.tcl,$(METAL)/check_wires.log); \
	  status=$$?; grep -E '^(pass|FAIL)' $(METAL)/check_wires.log; exit $$status

metal-wires-bad: $(METAL)/metal.odb
	@$(metal_wires_env) CHECK_CASE=tests/cases/metal_moved_wire.tcl CHECK_BAD_DEF=$(METAL)/metal_bad.def \
	  $(call layout,tests/check_metal_wires.tcl,$(METAL)/check_wires_bad.log); \
	  status=$$?; grep -E '^(case|pass|FAIL)' $(METAL)/check_wires_bad.log; rm -f $(METAL)/metal_bad.def; \
	  if [ $$status -eq 0 ]; then echo "the bad case passed the wire check"; exit 1; fi; \
	  net=$$(sed -n 's/^case: moved the first wire of //p' $(METAL)/check_wires_bad.log); \
	  grep -q "^FAIL untouched nets: 1 of .*: $$net$$" $(METAL)/check_wires_bad.log || \
	    { echo "the bad case ended with $$status but not on $$net alone"; exit 1; }; \
	  echo "the bad case failed the wire check on $$net, as it must"

# TRIAL SIGN-OFF
# Its own configuration, outside make signoff; the frozen check compares it with the routed partition.
signoff/trial/fdb_table_metal.toml: signoff/fdb_table.toml scripts/trial_config.py
	python3 scripts/trial_config.py

metal-trial-config: signoff/trial/fdb_table_metal.toml

metal-trial-signoff: metal-table metal-trial-config
	signoff run signoff/trial/fdb_table_metal.toml --only frozen,equiv,routing,drc,lvs,slack -j $(THREADS) \
	  --out $(BUILD)/signoff/metal_trial
