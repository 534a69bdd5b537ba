# Nunivak-FDB build: make sim, make model, make place, make signoff
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: sim

help:
	@echo "make code-pkg | sim | model | synth | place | route | views | signoff | ci"

# GENERATED PACKAGE
.PHONY: code-pkg
code-pkg:
	python3 scripts/gen_code_pkg.py > rtl/fdb_code_pkg.sv

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include tests/checks.mk
