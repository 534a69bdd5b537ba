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
