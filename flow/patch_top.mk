# RELEASE 1.1 AT THE TOP
# The partition's views are written from the ECO's database, and the top's routed database of release
# 1.0 is timed again with them. Release 1.0's views and top stages stay as they were.
.PHONY: patch-views-table patch-top patch-top-bad

# PARTITION VIEWS OF THE ECO
# views.tcl reads final.odb and final.spef of its build folder, so the ECO's database and wires are
# copied under those names into a folder of their own, and the same script writes the views there.
PATCH_VIEWS := $(TABLE)/patch_views

$(PATCH_VIEWS)/views.hash: FORCE $(TABLE)/patch.odb
	$(call content_stamp,$@,$(TABLE)/patch.odb $(TABLE)/patch.spef $(TABLE_SDC) $(FLOW_SCRIPTS) flow/fdb_table/views.tcl tools/flow.mk,$(THREADS))
	@cp $(TABLE)/patch.odb $(PATCH_VIEWS)/final.odb
	@cp $(TABLE)/patch.spef $(PATCH_VIEWS)/final.spef

$(PATCH_VIEWS)/fdb_table_%.lib: $(PATCH_VIEWS)/views.hash
	@echo views: $@
	@$(call layout_env,TABLE) FLOW_BUILD=$(PATCH_VIEWS) FLOW_CORNER=$* WRITE_VIEWS=1 FLOW_LIBS_TT='$(LIBS_TT)' \
	  FLOW_MACRO_LIBS_TT='$(SRAM_LIBS)' $(call layout,flow/fdb_table/views.tcl,$(PATCH_VIEWS)/views_$*.log)

$(PATCH_VIEWS)/fdb_table.lef $(PATCH_VIEWS)/views/fdb_table_pins_R0.txt $(PATCH_VIEWS)/views/fdb_table_pins_MY.txt: \
  $(PATCH_VIEWS)/fdb_table_SS.lib
	@test -s $@

patch-views-table: $(PATCH_VIEWS)/fdb_table_SS.lib $(PATCH_VIEWS)/fdb_table_TT.lib $(PATCH_VIEWS)/fdb_table_FF.lib \
  $(PATCH_VIEWS)/fdb_table.lef $(PATCH_VIEWS)/views/fdb_table_pins_R0.txt $(PATCH_VIEWS)/views/fdb_table_pins_MY.txt

# TOP WITH THE ECO'S PARTITION
PATCH_TOP_MACROS := FLOW_MACRO_LEFS='$(PATCH_VIEWS)/fdb_table.lef' \
  FLOW_MACRO_LIBS_SS='$(PATCH_VIEWS)/fdb_table_SS.lib' FLOW_MACRO_LIBS_FF='$(PATCH_VIEWS)/fdb_table_FF.lib'

$(TOP)/patch.hash: FORCE $(TOP)/final.odb $(PATCH_VIEWS)/fdb_table_SS.lib $(PATCH_VIEWS)/fdb_table_FF.lib
	$(call content_stamp,$@,$(TOP)/final.odb $(TOP)/final.spef $(PATCH_VIEWS)/fdb_table.lef $(PATCH_VIEWS)/fdb_table_SS.lib \
	  $(PATCH_VIEWS)/fdb_table_FF.lib $(TOP_SDC) $(FLOW_SCRIPTS) flow/fdb_top/setup.tcl flow/fdb_top/patch.tcl \
	  flow/lib/top_flow.tcl tools/top_layout.tcl tools/flow.mk,$(THREADS))

# The stage edits nothing, so its DEF must be release 1.0's byte for byte.
same_layout = if cmp -s $(1) $(2); then echo "patch-top: $(2) equals $(1)"; \
  else echo "patch-top: $(2) differs from $(1)"; exit 1; fi

$(TOP)/patch.odb: $(TOP)/patch.hash
	@echo layout: $@
	@$(call layout_env,TOP) $(PATCH_TOP_MACROS) $(call layout,flow/fdb_top/patch.tcl,$(TOP)/patch.log) || \
	  { grep -h '^Error' $(TOP)/patch.log; exit 1; }
	@($(call same_layout,$(TOP)/final.def,$(TOP)/patch.def)) || { rm -f $@; exit 1; }

# A copy of the DEF with one cell moved must fail the comparison.
patch-top-bad: $(TOP)/patch.odb
	@mkdir -p $(TOP)/patch_bad
	@awk '/^COMPONENTS/ { inside = 1 } inside && !done && /PLACED \( [0-9]+ / { \
	  sub(/PLACED \( [0-9]+ /, "PLACED ( 0 "); done = 1 } { print }' $(TOP)/patch.def > $(TOP)/patch_bad/patch.def
	@if ($(call same_layout,$(TOP)/final.def,$(TOP)/patch_bad/patch.def)); then \
	  echo "patch-top-bad: a DEF with a moved cell passed"; exit 1; \
	else echo "patch-top-bad: the DEF with a moved cell failed the comparison, as it must"; fi

$(TOP)/patch.v $(TOP)/patch.def $(TOP)/patch.spef: $(TOP)/patch.odb
	@test -s $@

# The top's DEF is streamed with an empty partition cell, which the ECO partition's GDS then fills.
$(TOP)/patch.gds: $(TOP)/patch.def $(TABLE)/patch.gds flow/lib/stream_gds.py
	@echo gds: $@
	@$(PYTHON_EXE) flow/lib/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP)/patch.def \
	  --top $(TOP_DESIGN) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(abspath $(PATCH_VIEWS)/fdb_table.lef) \
	  --gds $(CELL_GDS) --allow-empty $(TABLE_DESIGN) --out $(TOP)/patch_cells.gds > $(TOP)/patch_gds.log 2>&1 || \
	  { tail -5 $(TOP)/patch_gds.log; exit 1; }
	@strm2gds --blend-mode=1 $(TOP)/patch_cells.gds+$(TABLE)/patch.gds $@ >> $(TOP)/patch_gds.log 2>&1 || \
	  { tail -5 $(TOP)/patch_gds.log; exit 1; }

$(TOP)/patch.png: $(TOP)/patch.def
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP)/patch.def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_MACRO_LEFS='$(PATCH_VIEWS)/fdb_table.lef' \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(TOP)/patch_picture.log 2>&1

patch-top: $(TOP)/patch.gds $(TOP)/patch.v $(TOP)/patch.spef $(TOP)/patch.png
