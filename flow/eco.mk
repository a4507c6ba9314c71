# Lugworm-DEC routed-design ECO

ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lugworm_dec/eco
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/lugworm_dec/eco
ECO_BASE_ODB = $(FLOW_RESULTS)/6_final.odb
ECO_BASE_SDC = $(FLOW_RESULTS)/6_final.sdc
ECO_SCRIPTS = $(FLOW_SCRIPTS)/eco.tcl $(wildcard $(FLOW_SCRIPTS)/eco_*.tcl) \
	$(FLOW_SCRIPTS)/fastroute.tcl $(FLOW_SCRIPTS)/global_route_layers.tcl
ECO_FINAL = $(addprefix $(ECO_RESULTS)/6_final.,odb gds v sdc spef)

# The released layout is the ECO's: views, sign-off and the final-layout
# scripts read it
FINAL_RESULTS = $(ECO_RESULTS)

# The flow's own make, on variant eco. The later FLOW_VARIANT on the command
# line overrides the one in ORFS.
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco

eco: $(ECO_FINAL) $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.odb
	@for file in $^; do \
		test -s $$file || { echo "ECO: $$file is missing or empty" >&2; exit 1; }; \
	done
	@grep -h '^ECO:' $(ECO_LOGS)/5_4_eco.log
	@echo "ECO: variant eco written to $(ECO_RESULTS)"

# The ECO's inputs by content. The stage stamps refresh the dates of kept
# databases, so the ECO is redone only when this list of checksums changes.
ECO_INPUTS = $(ECO_RESULTS)/eco_inputs.sha256

$(ECO_INPUTS): FORCE
	mkdir -p $(@D)
	sha256sum $(ECO_BASE_ODB) $(ECO_BASE_SDC) $(ECO_SCRIPTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Repair the routed database of the base variant. Extraction runs in a
# session of its own, because it rewrites every net's wire into a form that
# the router cannot read back (DRT-1010). The result takes the place of the route stage's
# 5_route.odb, so the old finish results go first.
$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc &: $(ECO_INPUTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* $(ECO_LOGS)/5_* $(ECO_LOGS)/6_*
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
		LUGWORM_ECO_ODB=$(ECO_BASE_ODB)
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		LUGWORM_ECO_ODB=$(ECO_BASE_ODB) LUGWORM_ECO_SDC=$(ECO_BASE_SDC)
	test -s $(ECO_RESULTS)/5_route.odb
	test -s $(ECO_RESULTS)/5_route.sdc

# Finish with the flow's own steps: fill, final report, SPEF, netlist and GDS
$(ECO_FINAL) &: $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds

# Synthesis results, for the checks that compare against them
$(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.odb: $(ECO_RESULTS)/%: $(FLOW_RESULTS)/%
	mkdir -p $(@D)
	cp $< $@
