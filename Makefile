# Lugworm-DEC build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
CONFIG := signoff/lugworm_dec.toml
SIGNOFF_OUT := build/signoff

.PHONY: help lint reference cases bench function early ci ci-flow signoff occ-test scan-test four-state views clean

help:
	@echo "make ci          what CI runs: lock, design, bench, mutants, flow to global placement, early check, floorplan check"
	@echo "make bench       testbench on the RTL through signoff"
	@echo "make reference   self-test of the Python reference model"
	@echo "make cases       regenerate tests/cases from the model"
	@echo "make synth | floorplan | place | cts | route | finish   flow stages (build/flow)"
	@echo "make signoff     every level from a clean checkout to GDS, then the full sign-off run and the project scripts"

# Reference model
reference:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/design_filters.py
	$(PYTHON) model/gen_cases.py

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Irtl --top-module lugworm_dec \
	  $$(python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(SRAM_MODELS) $(CELL_MODELS)

# Function checks through signoff
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

include flow/flow.mk

# Early constraint check on the placed database
early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

ci: reference function ci-flow early check-floorplan
	@echo "CI checks done"

clean:
	rm -rf build/flow build/signoff
