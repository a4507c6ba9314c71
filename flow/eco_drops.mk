# Lugworm-DEC release 1.2: functional ECO on the routed database of route-4
#
# The RTL and testbench of release 1.1 stay as they are. eco/drops_clear.patch
# is applied to a copy under build/eco_drops, which is synthesised with the
# base settings (variant drops) and patched into the base variant's routed
# database by flow/scripts/eco_patch.tcl inside the ECO stage.

DROPS_DIR = build/eco_drops
DROPS_SRC = $(DROPS_DIR)/src
DROPS_PATCH = eco/drops_clear.patch
DROPS_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lugworm_dec/drops
DROPS_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/lugworm_dec/drops
DROPS_FINAL = $(addprefix $(DROPS_RESULTS)/6_final.,odb gds v sdc spef)
ORFS_DROPS = $(ORFS) FLOW_VARIANT=drops
DROPS_CONFIG = signoff/lugworm_dec_eco.toml

.PHONY: eco-source eco-drops eco-bench eco-function eco-views FORCE

# Stamp a set of files by content: the stamp's date changes only when the
# content of its files does, so make redoes a step after a real change only
content_stamp = mkdir -p $(@D); cat $(sort $(1)) | md5sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

DROPS_SOURCES = $(DROPS_PATCH) design.json $(wildcard rtl/*.v rtl/*.vh tb/*.sv tb/*.svh model/*.py scripts/*/*)
$(DROPS_DIR)/source.md5: FORCE
	@$(call content_stamp,$(DROPS_SOURCES))

# Copy the release's RTL, testbench and model, and apply the patch. The
# design description points at the copy and keeps the test cases in place.
$(DROPS_DIR)/design.json: $(DROPS_DIR)/source.md5
	rm -rf $(DROPS_SRC)
	mkdir -p $(DROPS_SRC)
	cp -r rtl tb model scripts design.json $(DROPS_SRC)
	patch -p1 --no-backup-if-mismatch -d $(DROPS_SRC) < $(DROPS_PATCH)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
		d["inc"] = [sys.argv[2] + "/" + f for f in d["inc"]]; \
		d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
		d["bench"]["inc"] = [sys.argv[2] + "/" + f for f in d["bench"]["inc"]]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' $(DROPS_SRC)/design.json $(DROPS_SRC) $@

eco-source: $(DROPS_DIR)/design.json

# Synthesis of the patched RTL with the base settings
DROPS_SYNTH_INPUTS = $(DROPS_SRC)/rtl/* flow/config.mk \
	$(addprefix $(FLOW_HOME)/scripts/,synth.tcl synth_canonicalize.tcl synth_odb.tcl synth_preamble.tcl)
$(DROPS_DIR)/synth.md5: $(DROPS_DIR)/design.json FORCE
	@$(call content_stamp,$(DROPS_SYNTH_INPUTS))

$(DROPS_RESULTS)/1_synth.odb $(DROPS_RESULTS)/1_2_yosys.v &: $(DROPS_DIR)/synth.md5
	rm -rf $(DROPS_RESULTS) $(DROPS_LOGS)
	$(ORFS_DROPS) synth VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(DROPS_SRC)/rtl/*.v))" \
		VERILOG_INCLUDE_DIRS=$(CURDIR)/$(DROPS_SRC)/rtl
	test -s $(DROPS_RESULTS)/1_synth.odb

# The ECO stage: extraction of the base database in a session of its own,
# then the patch, repair, placement of the new cells and incremental routing
# in eco.tcl. Its inputs are the base variant's routed database and both
# syntheses, by content.
DROPS_ECO_INPUTS = $(ECO_BASE_ODB) $(FLOW_RESULTS)/1_synth.odb $(DROPS_RESULTS)/1_synth.odb \
	$(ECO_SCRIPTS) $(FLOW_SCRIPTS)/eco_patch.tcl $(FLOW_SCRIPTS)/scan_util.tcl \
	eco/drops_clear_registers.tcl flow/sdc/eco.sdc flow/sdc/flow.sdc flow/sdc/tree.sdc \
	flow/sdc/common.sdc flow/sdc/scan.sdc
$(DROPS_DIR)/eco.md5: $(DROPS_RESULTS)/1_synth.odb FORCE
	@$(call content_stamp,$(DROPS_ECO_INPUTS))

# The repair works without margins: it is to mend what the patch breaks,
# not paths that sign-off has passed on route-4
DROPS_ECO_ARGS = LUGWORM_ECO_ODB=$(ECO_BASE_ODB) LUGWORM_ECO_SDC=$(CURDIR)/flow/sdc/eco.sdc \
	LUGWORM_ECO_PATCHED_ODB=$(DROPS_RESULTS)/1_synth.odb LUGWORM_ECO_ORIGINAL_ODB=$(FLOW_RESULTS)/1_synth.odb \
	LUGWORM_ECO_REGISTERS=$(CURDIR)/eco/drops_clear_registers.tcl \
	LUGWORM_ECO_HOLD_MARGIN=0 LUGWORM_ECO_SETUP_MARGIN=0

$(DROPS_RESULTS)/5_route.odb $(DROPS_RESULTS)/5_route.sdc &: $(DROPS_DIR)/eco.md5
	rm -f $(DROPS_RESULTS)/5_* $(DROPS_RESULTS)/6_* $(DROPS_LOGS)/5_* $(DROPS_LOGS)/6_*
	$(ORFS_DROPS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
		LUGWORM_ECO_ODB=$(ECO_BASE_ODB)
	$(ORFS_DROPS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(DROPS_ECO_ARGS)
	test -s $(DROPS_RESULTS)/5_route.odb
	test -s $(DROPS_RESULTS)/5_route.sdc

# Finish with the flow's own steps: fill, final report, SPEF, netlist and GDS
$(DROPS_FINAL) &: $(DROPS_RESULTS)/5_route.odb $(DROPS_RESULTS)/5_route.sdc
	$(ORFS_DROPS) do-finish
	$(ORFS_DROPS) do-gds

eco-drops: $(DROPS_FINAL)
	@for file in $^; do \
		test -s $$file || { echo "ECO: $$file is missing or empty" >&2; exit 1; }; \
	done
	@grep -h '^ECO:' $(DROPS_LOGS)/5_4_eco.log
	@echo "ECO: variant drops written to $(DROPS_RESULTS)"

# Function checks of the patched copy through signoff
eco-bench: eco-source
	signoff run $(DROPS_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

eco-function: eco-source
	signoff run $(DROPS_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_function

# Hand-off views of the ECO database
eco-views: eco-drops
	$(MAKE) -j2 views VIEWS_ODB=$(DROPS_RESULTS)/6_final.odb VIEWS_GDS=$(DROPS_RESULTS)/6_final.gds \
		VIEWS_DIR=build/views_drops

# The project's scripts on the ECO layout and the patched RTL
DROPS_ODB = $(DROPS_RESULTS)/6_final.odb
DROPS_NETLIST = $(DROPS_DIR)/final/lugworm_dec.v
DROPS_VIEWS = build/views_drops

$(DROPS_NETLIST): $(DROPS_ODB)
	mkdir -p $(@D)
	SCAN_SHIFT_ODB=$(DROPS_ODB) SCAN_SHIFT_NETLIST=$@ \
		openroad -exit -no_init -threads 4 -no_splash scripts/scan_shift/write_netlist.tcl > $(@D)/netlist.log 2>&1

.PHONY: eco-clock-final eco-bus-timing eco-occ-final eco-scan-final eco-four-state eco-occ-test signoff-eco

eco-clock-final:
	LUGWORM_CHECK_ODB=$(DROPS_ODB) LUGWORM_CLOCK_REPORT_DIR=$(DROPS_DIR)/clock_report sh scripts/clock_report.sh

eco-bus-timing:
	sh scripts/bus_timing/run.sh --odb $(DROPS_ODB) --out $(DROPS_DIR)/bus_timing \
		--spef-slow $(DROPS_VIEWS)/lugworm_dec_slow.spef --spef-fast $(DROPS_VIEWS)/lugworm_dec_fast.spef

eco-occ-final: $(DROPS_NETLIST)
	sh scripts/occ_pulse/run.sh --q-delay 0.1 --mod-probe dut.lw_cm_tap_0 --h-probe dut.lw_hc_tap \
		--out $(DROPS_DIR)/occ_pulse_final $(DROPS_NETLIST)

eco-scan-final:
	sh scripts/scan_shift/run.sh --odb $(DROPS_ODB) --q-delay 0.1 --out $(DROPS_DIR)/scan_shift_final

eco-four-state: eco-source
	sh $(DROPS_SRC)/scripts/four_state/run.sh --out $(CURDIR)/$(DROPS_DIR)/four_state

eco-occ-test: eco-source
	sh $(DROPS_SRC)/scripts/occ_pulse/run.sh --out $(CURDIR)/$(DROPS_DIR)/occ_pulse

# Release 1.2 from the routed database of release 1.1: the ECO, its views,
# the whole sign-off run of its configuration and the project's scripts on
# its layout. It fails unless the verdict is SIGNOFF PASS and every script
# passes.
signoff-eco:
	$(MAKE) eco-drops FLOW_THREADS=$(FLOW_THREADS)
	$(MAKE) eco-source
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/eco_full.status $(SIGNOFF_OUT)/eco_full.log
	{ signoff run $(DROPS_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco_full; \
		echo $$? > $(SIGNOFF_OUT)/eco_full.status; } 2>&1 | tee $(SIGNOFF_OUT)/eco_full.log | sed -u 's/^/[signoff eco] /' & \
	failed=""; \
	for check in eco-views eco-clock-final eco-bus-timing eco-occ-final eco-scan-final eco-four-state eco-occ-test; do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	wait; \
	status=$$(cat $(SIGNOFF_OUT)/eco_full.status 2>/dev/null || echo missing); \
	verdict=$$(tail -n 1 $(SIGNOFF_OUT)/eco_full.log | awk '{print $$1, $$2}'); \
	echo "make signoff-eco: sign-off exit $$status, verdict $$verdict"; \
	if [ "$$status" != 0 ] || [ "$$verdict" != "SIGNOFF PASS" ]; then failed="signoff$$failed"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed or open: $$failed"; exit 1; fi; \
	echo "make signoff-eco: every step passed"

# The frozen table of the sign-off configuration, from the ECO's patch
# report. Run it after a change of the patch and commit the result.
DROPS_FROZEN = signoff/lugworm_dec_eco.frozen.toml
.PHONY: eco-frozen
eco-frozen: $(DROPS_FINAL)
	$(PYTHON) flow/scripts/eco_frozen.py $(FLOW_WORK)/reports/ihp-sg13g2/lugworm_dec/drops/5_4_eco_patch.txt \
		$(DROPS_FROZEN) --start build/flow/results/ihp-sg13g2/lugworm_dec/base/6_final.odb

# Picture of the ECO layout with the ECO's cells marked
.PHONY: eco-image
eco-image: $(DROPS_FINAL)
	LUGWORM_ECO_FINAL_ODB=$(DROPS_ODB) LUGWORM_ECO_START_ODB=$(ECO_BASE_ODB) LUGWORM_ECO_CELLS=$(DROPS_DIR)/eco_cells.txt \
		openroad -exit -no_init -no_splash flow/scripts/eco_cells.tcl > $(DROPS_DIR)/eco_cells.log 2>&1 \
		|| { tail -5 $(DROPS_DIR)/eco_cells.log; exit 1; }
	QT_QPA_PLATFORM=offscreen LUGWORM_IMAGE_GDS=$(DROPS_RESULTS)/6_final.gds LUGWORM_ECO_CELLS=$(DROPS_DIR)/eco_cells.txt \
		LUGWORM_IMAGE_PNG=$(CURDIR)/runs/eco.png klayout -zz -r flow/scripts/eco_image.py
