# RELEASE 2.3 METAL-ONLY CHANGE OF THE TOP
# Not part of the build. From release 2.5 on the top is laid out from the release RTL, so these rules
# run only at commit 4e97336, where flow/flow.mk holds them and make metal-top builds release 2.3's
# top from the routed 2.2 top. They are kept with the scripts that they call.

# TOP METAL-ONLY CHANGE
# Release 2.3's function change, made with the spare cells alone on the routed release 2.2 top. Its output
# is the top's final database for everything downstream: the sign-off, scan shift, flat timing, the spare
# list and the hand-off. The nets that the patch reuses are proved first; the first session makes the
# change and routes its nets, the second holds every other net where the router moved one, and the third
# writes the database, the netlist, the parasitics and the reports.
.PHONY: metal-top metal-proof metal-proof-bad metal-wires-top metal-wires-top-bad
TOP_METAL := $(BUILD)/fdb_top_metal
TOP_METAL_START := $(TOP)/final
TOP_FINAL := $(TOP_METAL)/final
TOP_METAL_SCRIPTS := $(FLOW_SCRIPTS) flow/lib/closing.tcl flow/lib/top_flow.tcl tools/top_layout.tcl \
  flow/lib/metal_eco.tcl flow/fdb_top/setup.tcl
top_metal_env = $(call layout_env,TOP) FLOW_BUILD=$(TOP_METAL) FLOW_START=$(TOP_METAL_START) FLOW_METAL_HOLD=$(METAL_HOLD)
METAL_CLAIMS := flow/fdb_top/metal_claims.txt
metal_proof = python3 scripts/metal_proof.py $(1) $(2) --top fdb_top $(addprefix --lib ,$(LIBS_SS))

$(TOP_METAL)/proof.hash: FORCE $(TOP_METAL_START).odb
	$(call content_stamp,$@,$(TOP_METAL_START).v $(METAL_CLAIMS) scripts/metal_proof.py scripts/netlist_logic.py,)

$(TOP_METAL)/proof.log: $(TOP_METAL)/proof.hash
	@$(call metal_proof,$(TOP_METAL_START).v,$(METAL_CLAIMS)) > $@.new; status=$$?; tail -1 $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else cat $@.new; exit 1; fi

metal-proof: $(TOP_METAL)/proof.log

# A claim that the STATUS address decode is the ID address decode must fail.
metal-proof-bad: $(TOP_METAL)/proof.log
	@mkdir -p $(TOP_METAL)/bad
	@sed 's/^net _08491_ = access_address == 1$$/net _08491_ = access_address == 0/' $(METAL_CLAIMS) > $(TOP_METAL)/bad/claims.txt
	@! cmp -s $(METAL_CLAIMS) $(TOP_METAL)/bad/claims.txt || { echo "metal-proof-bad: the claim was not changed"; exit 1; }
	@$(call metal_proof,$(TOP_METAL_START).v,$(TOP_METAL)/bad/claims.txt) > $(TOP_METAL)/bad/proof.log; status=$$?; \
	  grep -E '^(FAIL|METAL PROOF)' $(TOP_METAL)/bad/proof.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL _08491_ ' $(TOP_METAL)/bad/proof.log; then \
	    echo "metal-proof-bad: the wrong claim ended with $$status"; exit 1; fi; \
	  echo "metal-proof-bad: the wrong claim failed, as it must"

$(TOP_METAL)/route.hash: FORCE $(TOP_METAL)/proof.log
	$(call content_stamp,$@,$(TOP_METAL_START).odb $(TOP_METAL_START).def $(TOP_METAL_START).spef $(TOP_SDC) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS_SS) $(TOP_MACRO_LIBS_FF) $(TOP_METAL_SCRIPTS) flow/fdb_top/metal.tcl flow/fdb_top/metal_fix.tcl tools/flow.mk,$(THREADS))

$(TOP_METAL)/metal_routed.def: $(TOP_METAL)/route.hash
	@echo layout: $@
	@$(top_metal_env) $(call layout,flow/fdb_top/metal.tcl,$(TOP_METAL)/metal.log)

$(TOP_METAL)/hold.hash: FORCE $(TOP_METAL)/metal_routed.def
	$(call content_stamp,$@,$(TOP_METAL)/metal_routed.def $(TOP_METAL)/metal_patched.def $(TOP_METAL)/metal.touched $(TOP_METAL)/metal.moved $(TOP_METAL_SCRIPTS) flow/fdb_top/metal_hold.tcl tools/flow.mk,$(THREADS) $(METAL_HOLD))

$(TOP_METAL)/metal.def: $(TOP_METAL)/hold.hash
	@echo layout: $@
	@$(top_metal_env) $(call layout,flow/fdb_top/metal_hold.tcl,$(TOP_METAL)/metal_hold.log)

$(TOP_METAL)/final.hash: FORCE $(TOP_METAL)/metal.def
	$(call content_stamp,$@,$(TOP_METAL)/metal.def $(TOP_METAL)/metal.touched $(TOP_METAL_START).def $(TOP)/spares.positions $(TOP_SDC) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS_SS) $(TOP_MACRO_LIBS_FF) $(TOP_METAL_SCRIPTS) flow/fdb_top/metal_final.tcl tools/flow.mk,$(THREADS))

$(TOP_FINAL).odb: $(TOP_METAL)/final.hash
	@echo layout: $@
	@$(top_metal_env) FLOW_SPARE_POSITIONS=$(TOP)/spares.positions $(call layout,flow/fdb_top/metal_final.tcl,$(TOP_METAL)/final.log)

$(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef: $(TOP_FINAL).odb
	@test -s $@

$(TOP_FINAL).gds: $(TOP_FINAL).odb $(TABLE_GDS) flow/lib/stream_gds.py
	@echo gds: $@
	@$(PYTHON_EXE) flow/lib/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP_FINAL).def \
	  --top $(TOP_DESIGN) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(abspath $(TOP_MACRO_LEFS)) \
	  --gds $(CELL_GDS) --allow-empty $(TABLE_DESIGN) --out $(TOP_METAL)/final_cells.gds > $(TOP_METAL)/final_gds.log 2>&1 || \
	  { tail -5 $(TOP_METAL)/final_gds.log; exit 1; }
	@strm2gds --blend-mode=1 $(TOP_METAL)/final_cells.gds+$(TABLE_GDS) $@ >> $(TOP_METAL)/final_gds.log 2>&1 || \
	  { tail -5 $(TOP_METAL)/final_gds.log; exit 1; }

$(TOP_FINAL).png: $(TOP_FINAL).odb
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP_FINAL).def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(TOP_METAL)/final_picture.log 2>&1

metal-top: $(TOP_FINAL).odb $(TOP_FINAL).gds $(TOP_FINAL).png

# Every net outside the change keeps the routed 2.2 top's wires, and a copy with one such wire moved fails.
metal_wires_top_env = CHECK_START_DEF=$(TOP_METAL_START).def CHECK_DEF=$(TOP_FINAL).def CHECK_TOUCHED=$(TOP_METAL)/metal.touched

metal-wires-top: $(TOP_FINAL).odb
	@$(metal_wires_top_env) $(call layout,tests/check_metal_wires.tcl,$(TOP_METAL)/check_wires.log); \
	  status=$$?; grep -E '^(pass|FAIL)' $(TOP_METAL)/check_wires.log; exit $$status

metal-wires-top-bad: $(TOP_FINAL).odb
	@$(metal_wires_top_env) CHECK_CASE=tests/cases/metal_moved_wire.tcl CHECK_BAD_DEF=$(TOP_METAL)/metal_bad.def \
	  $(call layout,tests/check_metal_wires.tcl,$(TOP_METAL)/check_wires_bad.log); \
	  status=$$?; grep -E '^(case|pass|FAIL)' $(TOP_METAL)/check_wires_bad.log; rm -f $(TOP_METAL)/metal_bad.def; \
	  if [ $$status -eq 0 ]; then echo "the bad case passed the wire check"; exit 1; fi; \
	  net=$$(sed -n 's/^case: moved the first wire of //p' $(TOP_METAL)/check_wires_bad.log); \
	  grep -q "^FAIL untouched nets: 1 of .*: $$net$$" $(TOP_METAL)/check_wires_bad.log || \
	    { echo "the bad case ended with $$status but not on $$net alone"; exit 1; }; \
	  echo "the bad case failed the wire check on $$net, as it must"
