.PHONY: handoff handoff-check handoff-bad

# HAND-OFF PACKAGE
# A package names the commit that it was built from, so a checkout with changed tracked files is
# refused before anything is built. The stages are then brought up to date, and their content stamps
# make them the commit's content whether they were rebuilt or not.
HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

handoff:
	@commit=$$(git rev-parse --verify HEAD) || exit 1; \
	changed=$$(git status --porcelain --untracked-files=no); \
	if [ -n "$$changed" ]; then \
	  echo "handoff: refused, tracked files differ from $$commit"; echo "$$changed"; exit 1; fi; \
	$(MAKE) --no-print-directory final-table views-table final-top && \
	$(MAKE) --no-print-directory flat-timing && \
	python3 scripts/handoff.py pack --build $(BUILD) --commit $$commit --signoff $(HANDOFF_SIGNOFF) \
	  --out $(HANDOFF) && \
	python3 scripts/handoff.py check $(HANDOFF)

handoff-check:
	@python3 scripts/handoff.py check $(HANDOFF)

# A copy without the MY pin map and one that names the parent commit must both fail the check. The
# copies link the package's files, and each manifest is written anew so that the package keeps its own.
HANDOFF_BAD := $(BUILD)/handoff_bad

handoff-bad:
	@python3 scripts/handoff.py check $(HANDOFF) > /dev/null || \
	  { echo "handoff-bad: $(HANDOFF) fails the check itself, so the bad cases prove nothing"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@cp -al $(HANDOFF) $(HANDOFF_BAD)/missing && rm $(HANDOFF_BAD)/missing/partition/fdb_table_pins_MY.txt
	@grep -v '^partition/fdb_table_pins_MY.txt' $(HANDOFF)/MANIFEST.tsv > $(HANDOFF_BAD)/manifest && \
	  mv $(HANDOFF_BAD)/manifest $(HANDOFF_BAD)/missing/MANIFEST.tsv
	@cp -al $(HANDOFF) $(HANDOFF_BAD)/commit
	@sed "s/$$(git rev-parse HEAD)/$$(git rev-parse HEAD~1)/g" $(HANDOFF)/MANIFEST.tsv > $(HANDOFF_BAD)/manifest && \
	  mv $(HANDOFF_BAD)/manifest $(HANDOFF_BAD)/commit/MANIFEST.tsv
	@failed=0; \
	for case in "missing|missing partition/fdb_table_pins_MY.txt" "commit|built from commit"; do \
	  name=$${case%%|*}; expected=$${case#*|}; \
	  if python3 scripts/handoff.py check $(HANDOFF_BAD)/$$name > $(HANDOFF_BAD)/$$name.log; then \
	    echo "handoff-bad: the $$name case passed the check"; failed=1; \
	  elif grep -q "$$expected" $(HANDOFF_BAD)/$$name.log; then \
	    grep "$$expected" $(HANDOFF_BAD)/$$name.log; \
	  else \
	    echo "handoff-bad: the $$name case failed, but not on '$$expected'"; cat $(HANDOFF_BAD)/$$name.log; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "handoff-bad: both bad packages failed the check, as they must"; fi; \
	exit $$failed
