# Lugworm-DEC flow targets (OpenROAD-flow-scripts)

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lugworm_dec/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/lugworm_dec/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/lugworm_dec/base
FLOW_SCRIPTS = $(CURDIR)/flow/scripts
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS)

# Run one of the project's scripts in the flow's settings
flow_script = $(ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3)

# Stages are redone when the content of their inputs changes, not their dates.
# The check keeps or clears each stage once per make run, and a stage's ORFS
# target runs only if the stage was not kept, then stamps it.
PYTHON ?= python3
STAGE_STAMPS = $(PYTHON) $(CURDIR)/flow/stage_stamps.py --work $(FLOW_WORK) --flow-home $(FLOW_HOME) \
	--config $(CURDIR)/flow/config.mk
flow_stage = $(STAGE_STAMPS) run $(1) $(3) -- $(ORFS) $(2)

.PHONY: synth floorplan place place-check place-image final-image cts route finish ci-flow check-floorplan flow-clean \
	flow-stamps flow-adopt

flow-stamps:
	$(STAGE_STAMPS) check

# Stamp the databases already in the work area as built from the current
# inputs, for a build made before the stamps or by hand
flow-adopt:
	$(STAGE_STAMPS) adopt

synth: flow-stamps
	$(call flow_stage,synth,synth)
	$(call flow_script,$(FLOW_SCRIPTS)/cells_by_unit.tcl,cells_by_unit, \
		LUGWORM_CHECK_ODB=$(FLOW_RESULTS)/1_synth.odb LUGWORM_REPORT_FILE=$(FLOW_REPORTS)/cells_by_unit.txt)

floorplan: synth
	$(call flow_stage,floorplan,floorplan)

place: floorplan
	$(call flow_stage,place,place)

# Placed design: macros and supplies, floorplan and scan targets, and the
# timing at the slow corner in each sign-off mode
place-check: place
	$(call flow_script,$(FLOW_SCRIPTS)/check_layout.tcl,place_layout, \
		LUGWORM_CHECK_ODB=$(FLOW_RESULTS)/3_place.odb LUGWORM_CHECK_DIR=$(FLOW_REPORTS) LUGWORM_GRID_CHECK=instances)
	$(call flow_script,$(CURDIR)/scripts/check_floorplan.tcl,place_floorplan, \
		LUGWORM_CHECK_ODB=$(FLOW_RESULTS)/3_place.odb LUGWORM_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb)
	for mode in func capture shift; do \
		$(call flow_script,$(FLOW_SCRIPTS)/check_constraints.tcl,place_timing_$$mode, \
			LUGWORM_MODE=$$mode LUGWORM_REPORT=1 LUGWORM_CHECK_ODB=$(FLOW_RESULTS)/3_place.odb) || exit 1; \
	done

# Picture of the placed design
place-image: place
	$(call flow_script,$(FLOW_SCRIPTS)/write_image_def.tcl,place_image, \
		LUGWORM_CHECK_ODB=$(FLOW_RESULTS)/3_place.odb LUGWORM_IMAGE_DEF=$(FLOW_RESULTS)/3_place_image.def)
	QT_QPA_PLATFORM=offscreen LUGWORM_IMAGE_DEF=$(FLOW_RESULTS)/3_place_image.def \
		LUGWORM_IMAGE_PNG=$(CURDIR)/runs/placed.png klayout -zz -r $(FLOW_SCRIPTS)/placed_image.py

# Picture of the routed design
final-image:
	QT_QPA_PLATFORM=offscreen LUGWORM_IMAGE_GDS=$(FINAL_RESULTS)/6_final.gds \
		LUGWORM_IMAGE_PNG=$(CURDIR)/runs/routed.png klayout -zz -r $(FLOW_SCRIPTS)/final_image.py

cts: place
	$(call flow_stage,cts,cts)

route: cts
	$(call flow_stage,grt,grt)
	$(call flow_stage,route,route)

# ORFS merges the GDS again on every finish run, as its rule depends on a
# phony target, so a kept finish stage must not call ORFS at all
finish: route
	$(call flow_stage,finish,finish)

# CI: the flow through global placement, then its logs, its constraints in
# every mode, the macros and the supplies, and the floorplan and scan targets
ci-flow: synth
	$(call flow_stage,floorplan,floorplan)
	$(call flow_stage,place,3_3_place_gp,--upto 3_3_place_gp.odb)
	status=0; grep -H -e '\[ERROR' -e '\[WARNING \(STA\|ODB\|MPL\|PPL\|PSM\|PDN-0179\|DPL\)' \
		$(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_*.log $(FLOW_LOGS)/3_[123]_*.log || status=$$?; \
		test $$status -eq 1
	@echo "Flow logs: no error, and no warning on constraints, macros, pins or supplies"
	for mode in flow func shift capture; do \
		$(call flow_script,$(FLOW_SCRIPTS)/check_constraints.tcl,ci_constraints_$$mode, \
			LUGWORM_MODE=$$mode LUGWORM_CHECK_ODB=$(PLACED_ODB)) || exit 1; \
	done
	$(call flow_script,$(FLOW_SCRIPTS)/check_layout.tcl,ci_layout, \
		LUGWORM_CHECK_ODB=$(PLACED_ODB) LUGWORM_CHECK_DIR=$(FLOW_REPORTS) LUGWORM_GRID_CHECK=macros)
	$(call flow_script,$(CURDIR)/scripts/check_floorplan.tcl,check_floorplan, \
		LUGWORM_CHECK_ODB=$(PLACED_ODB) LUGWORM_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb)

# The placed design against the floorplan and scan targets
check-floorplan:
	$(call flow_script,$(CURDIR)/scripts/check_floorplan.tcl,check_floorplan, \
		LUGWORM_CHECK_ODB=$(PLACED_ODB) LUGWORM_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb)

flow-clean:
	rm -rf $(FLOW_WORK)
