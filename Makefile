# Lugworm-DEC build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
CONFIG := signoff/lugworm_dec.toml
SIGNOFF_OUT := build/signoff

.PHONY: help lint reference cases bench function hb2-taps early ci occ-test four-state scan-shift clock-report clean \
	clock-final bus-timing occ-final scan-final signoff ci-function ci-layout

help:
	@echo "make ci          what CI runs: lock, design, bench, mutants, bench at every HB2 length, flow to global placement, early check, floorplan check"
	@echo "make bench       testbench on the RTL through signoff"
	@echo "make reference   self-test of the Python reference model"
	@echo "make hb2-taps    testbench with the design built at every legal HB2_TAPS, 47 to 79"
	@echo "make cases       regenerate tests/cases from the model"
	@echo "make synth | floorplan | place | cts | route | finish   flow stages (build/flow)"
	@echo "make views       hand-off views of the final database (build/views)"
	@echo "make flow-adopt  stamp the databases in build/flow as built from the current inputs (once, for a build made before the stamps)"
	@echo "make signoff     flow to GDS, views, the sign-off command and the final-netlist scripts"
	@echo "make bus-timing  modulator bus and rst_mod_n from the clk_mod pin on the final database"
	@echo "make eco         repair of the routed database (variant eco)"
	@echo "make release-build RELEASE=1.1|1.2   rebuild an earlier release from its commit (build/release-RELEASE)"

# Reference model
reference:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/design_filters.py
	$(PYTHON) model/gen_cases.py

# RTL lint
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-MODMISSING -Wno-SPECIFYIGN -Irtl --top-module lugworm_dec scripts/lint.vlt \
	  $$(python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') $(SRAM_MODELS)

# Function checks through signoff
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Testbench at every HB2 length, since sign-off builds the design at 47 taps only
HB2_TAPS_JOBS ?= 3

hb2-taps:
	$(PYTHON) scripts/hb2_taps/run.py --jobs $(HB2_TAPS_JOBS) --make-jobs 2

include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include flow/release.mk

# Early constraint check on the globally placed database
early:
	test -f $(FLOW_RESULTS)/3_3_place_gp.odb || $(MAKE) ci-flow
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# Clock controller pulse counts on the RTL
occ-test:
	sh scripts/occ_pulse/run.sh

# Four-state run of the RTL after reset
four-state:
	sh scripts/four_state/run.sh

# Scan shift through every chain of the placed netlist
scan-shift:
	sh scripts/scan_shift/run.sh --odb $(PLACED_ODB)

# Insertion and skew per domain and leg, every mode, both corners, after the tree
clock-report:
	sh scripts/clock_report.sh

# Checks of the routed design: clock report, pulse test and scan shift on the
# final netlist
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST = build/final/lugworm_dec.v

$(FINAL_NETLIST): $(FINAL_ODB)
	mkdir -p $(@D)
	SCAN_SHIFT_ODB=$(FINAL_ODB) SCAN_SHIFT_NETLIST=$@ \
		openroad -exit -no_init -threads 4 -no_splash scripts/scan_shift/write_netlist.tcl > build/final/netlist.log 2>&1

clock-final:
	LUGWORM_CHECK_ODB=$(FINAL_ODB) sh scripts/clock_report.sh

occ-final: $(FINAL_NETLIST)
	sh scripts/occ_pulse/run.sh --q-delay 0.1 --mod-probe dut.lw_cm_tap_0 --h-probe dut.lw_hc_tap \
		--out build/occ_pulse_final $(FINAL_NETLIST)

scan-final:
	sh scripts/scan_shift/run.sh --odb $(FINAL_ODB) --q-delay 0.1 --out build/scan_shift_final

# Modulator bus and rst_mod_n from the clk_mod pin on the routed design
bus-timing:
	sh scripts/bus_timing/run.sh --odb $(FINAL_ODB) \
		--spef-slow $(VIEWS_DIR)/lugworm_dec_slow.spef --spef-fast $(VIEWS_DIR)/lugworm_dec_fast.spef

# Everything from a clean checkout: the flow to GDS, the repair of the routed
# database (make eco), the hand-off views, the sign-off command and the
# project's own scripts. The sign-off run does not read the views, so they
# are written beside it. A failing step does not stop the others; the target
# fails at the end if any did.
SIGNOFF_JOBS ?= 10

signoff:
	$(MAKE) finish FLOW_THREADS=$(FLOW_THREADS)
	$(MAKE) eco FLOW_THREADS=$(FLOW_THREADS)
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/full.status $(SIGNOFF_OUT)/full.log
	{ signoff run $(CONFIG) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full; \
		echo $$? > $(SIGNOFF_OUT)/full.status; } 2>&1 | tee $(SIGNOFF_OUT)/full.log | sed -u 's/^/[signoff] /' & \
	failed=""; \
	$(MAKE) -j2 views || failed="$$failed views"; \
	for check in clock-final bus-timing occ-final scan-final four-state occ-test hb2-taps; do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	wait; \
	status=$$(cat $(SIGNOFF_OUT)/full.status 2>/dev/null || echo missing); \
	verdict=$$(tail -n 1 $(SIGNOFF_OUT)/full.log | awk '{print $$1, $$2}'); \
	echo "make signoff: sign-off exit $$status, verdict $$verdict"; \
	if [ "$$status" != 0 ] || [ "$$verdict" != "SIGNOFF PASS" ]; then failed="signoff$$failed"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed or open: $$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# CI runs the function checks beside the flow, which takes most of the time
# (global placement alone is about 17 minutes), and prefixes their lines
CI_FLOW_THREADS ?= 8

ci:
	mkdir -p build/ci
	rm -f build/ci/function.status
	{ $(MAKE) --no-print-directory ci-function; echo $$? > build/ci/function.status; } 2>&1 \
		| sed -u 's/^/[function] /' & \
	status=0; \
	$(MAKE) --no-print-directory ci-layout FLOW_THREADS=$(CI_FLOW_THREADS) || status=1; \
	wait; \
	function_status=$$(cat build/ci/function.status 2>/dev/null || echo missing); \
	if [ "$$function_status" != 0 ]; then echo "CI: function checks failed ($$function_status)"; status=1; fi; \
	if [ $$status != 0 ]; then echo "CI: failed"; exit 1; fi
	@echo "CI checks done"

# Build the other HB2 lengths at low priority on four threads, so that
# global placement beside them keeps its pace
ci-function: reference function occ-test four-state
	nice -n 10 $(MAKE) --no-print-directory hb2-taps HB2_TAPS_JOBS=2

ci-layout: ci-flow early scan-shift

clean:
	rm -rf build/flow build/signoff
