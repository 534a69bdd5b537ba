.PHONY: grade-table grade-flat

# GRADING AT ANOTHER PERIOD
# The constraints are copied with the functional period changed. GRADE_FROM_PS names the period that
# the source constraints carry, so that an older release's constraints can be graded too.
GRADE_PS ?= 800
GRADE_FROM_PS ?= 800
GRADE_ODB ?= $(TABLE)/final.odb
GRADE_SPEF ?= $(TABLE)/final.spef
GRADE_TABLE_SDC ?= $(TABLE_SDC)
GRADE_TOP_SDC ?= $(TOP_SDC)
GRADE_OUT ?= $(BUILD)/grade/$(GRADE_PS)

grade_env = FLOW_THREADS=$(THREADS) FLOW_LIBS_SS='$(LIBS_SS)' FLOW_LIBS_FF='$(LIBS_FF)' \
  FLOW_MACRO_LIBS_SS='$(SRAM_LIBS)' FLOW_MACRO_LIBS_FF='$(SRAM_LIBS)'

# One session: $(call grade_session,LEVEL,CORNER,CHECK,SDC,NAME,INPUTS). The run fails when the
# session fails or leaves no endpoint, never on negative slack alone.
define grade_session
	@rm -f $(GRADE_OUT)/$(5).tsv $(GRADE_OUT)/$(5).paths.rpt
	@status=0; $(grade_env) GRADE_LEVEL=$(1) GRADE_CORNER=$(2) GRADE_CHECK=$(3) GRADE_SDC=$(4) $(6) \
	  GRADE_ENDPOINTS=$(GRADE_OUT)/$(5).tsv GRADE_PATHS=$(GRADE_OUT)/$(5).paths.rpt \
	  $(call layout,scripts/grade_timing.tcl,$(GRADE_OUT)/$(5).log) || status=$$?; \
	  grep -h '^grade timing' $(GRADE_OUT)/$(5).log; \
	  lines=$$(tail -n +2 $(GRADE_OUT)/$(5).tsv 2>/dev/null | grep -c .); \
	  if [ $$status -ne 0 ] || [ $$lines -eq 0 ]; then \
	    echo "grade: FAIL $(5), session exit $$status, $$lines endpoint lines"; tail -3 $(GRADE_OUT)/$(5).log; exit 1; fi
endef

# Worst slack, total negative slack and failing count of an endpoint list, over all and by context:
# $(call grade_summary,NAME,LABEL,BY_CONTEXT)
grade_summary = awk -F'\t' -v label='$(2)' -v by_context=$(3) ' \
  function add(key, slack) { if (!(key in count) || slack < worst[key]) worst[key] = slack; count[key]++; \
    if (slack < 0) { failing[key]++; total[key] += slack } } \
  NR > 1 { add("all", $$1); if (by_context) add(match($$2, /^u_pipe[0-9]+\//) ? substr($$2, 1, RLENGTH - 1) : "top", $$1) } \
  END { for (key in count) printf "%s: %s worst %.1f ps, TNS %.1f ps, %d of %d endpoints failing\n", \
    label, key, worst[key], total[key], failing[key], count[key] | "sort" }' $(GRADE_OUT)/$(1).tsv

grade-table:
	@mkdir -p $(GRADE_OUT)
	@sed -e 's/^  set period $(GRADE_FROM_PS)$$/  set period $(GRADE_PS)/' $(GRADE_TABLE_SDC) > $(GRADE_OUT)/fdb_table.sdc
	@grep -q '^  set period $(GRADE_PS)$$' $(GRADE_OUT)/fdb_table.sdc || \
	  { echo "grade-table: no functional period of $(GRADE_FROM_PS) in $(GRADE_TABLE_SDC)"; exit 1; }
	$(call grade_session,table,SS,max,$(GRADE_OUT)/fdb_table.sdc,fdb_table_setup,GRADE_ODB=$(GRADE_ODB) GRADE_SPEF=$(GRADE_SPEF))
	@$(call grade_summary,fdb_table_setup,grade-table $(GRADE_PS) ps setup,0)

# Flat timing of both levels with the top's constraints at the new period. The four bounds of one
# period on the reset and crossing paths follow the period. The project's flat check runs first, and
# its verdict on negative slack is expected at a shorter period; its figures must be there all the same.
grade-flat:
	@mkdir -p $(GRADE_OUT)/flat
	@sed -e 's/^  set period $(GRADE_FROM_PS)$$/  set period $(GRADE_PS)/' \
	  -e 's/-ignore_clock_latency $(GRADE_FROM_PS) /-ignore_clock_latency $(GRADE_PS) /' \
	  $(GRADE_TOP_SDC) > $(GRADE_OUT)/fdb_top.sdc
	@test "$$(grep -c -e '^  set period $(GRADE_PS)$$' -e '-ignore_clock_latency $(GRADE_PS) ' $(GRADE_OUT)/fdb_top.sdc)" -eq 5 || \
	  { echo "grade-flat: $(GRADE_TOP_SDC) lacks the period of $(GRADE_FROM_PS) or its four bounds"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing FLAT_SDC=$(GRADE_OUT)/fdb_top.sdc FLAT_OUT=$(GRADE_OUT)/flat || true
	@status=0; for run in $(FLAT_RUNS); do file=$(GRADE_OUT)/flat/$${run%:*}_$${run#*:}.rpt; \
	  if ! grep -q 'whole design' $$file 2>/dev/null; then echo "grade-flat: FAIL, no figures for $$run"; status=1; \
	  else grep -h 'whole design' $$file | sed 's/^/grade-flat: $(GRADE_PS) ps /'; fi; done; exit $$status
	$(call grade_session,flat,SS,max,$(GRADE_OUT)/fdb_top.sdc,flat_setup_SS,$(grade_flat_inputs))
	$(call grade_session,flat,FF,min,$(GRADE_OUT)/fdb_top.sdc,flat_hold_FF,$(grade_flat_inputs))
	@$(call grade_summary,flat_setup_SS,grade-flat $(GRADE_PS) ps setup SS,1)
	@$(call grade_summary,flat_hold_FF,grade-flat $(GRADE_PS) ps hold FF,1)

grade_flat_inputs = GRADE_TOP_NETLIST=$(FLAT_TOP_NETLIST) GRADE_TABLE_NETLIST=$(FLAT_TABLE_NETLIST) \
  GRADE_TOP_SPEF=$(FLAT_TOP_SPEF) GRADE_SPEF=$(FLAT_TABLE_SPEF)
