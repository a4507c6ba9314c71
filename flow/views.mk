# Lugworm-DEC hand-off views

VIEWS_ODB ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FINAL_RESULTS)/6_final.gds
VIEWS_DIR ?= build/views
VIEWS_CORNERS ?= slow fast typ
VIEWS_MODES ?= func shift capture
VIEWS_THREADS ?= 4

# Extract parasitics, or estimate them on a placed database
VIEWS_PARASITICS ?= extract

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_NAME = $(VIEWS_DIR)/lugworm_dec
VIEWS_LOGS = $(VIEWS_DIR)/logs

# Liberty files by corner: standard cells, then both SRAMs
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
views_libs = $(STDCELL_LIB_DIR)/sg13g2_stdcell_$(1).lib $(foreach name,$(VIEWS_SRAMS),$(SRAM_LIB_DIR)/$(name)_$(2).lib)
VIEWS_LIBS_slow = $(call views_libs,slow_1p08V_125C,slow_1p08V_125C)
VIEWS_LIBS_fast = $(call views_libs,fast_1p32V_m40C,fast_1p32V_m55C)
VIEWS_LIBS_typ = $(call views_libs,typ_1p20V_25C,typ_1p20V_25C)

# Capacitance by corner. The platform's RCX rules are nominal only. Sign-off
# timing spreads their capacitance by 12% for max and min RC, and the views
# do the same.
VIEWS_RC_slow = 1.12
VIEWS_RC_fast = 0.88
VIEWS_RC_typ = 1.0

VIEWS_OUTPUTS = $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_pins.csv \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).lib $(VIEWS_NAME)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_NAME)_$(mode).sdc) \
	$(if $(VIEWS_GDS),$(VIEWS_NAME).gds)

# Run one openroad session into its log. If it fails, show the log's end and
# delete its outputs, so that a partly written file is never taken as done.
views_openroad = openroad -exit -no_init -threads $(VIEWS_THREADS) $(CURDIR)/flow/scripts/$(1).tcl \
	> $(VIEWS_LOGS)/$(2).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(2).log; rm -f $(3); \
	echo "Views: $(2) failed, see $(VIEWS_LOGS)/$(2).log" >&2; exit 1; }

.PHONY: views

views: $(VIEWS_OUTPUTS)
	@for file in $^; do \
		test -s $$file || { echo "Views: $$file is missing or empty" >&2; exit 1; }; \
	done
	@$(if $(VIEWS_GDS),true,echo "Views: VIEWS_GDS is empty, so no GDS was copied")
	@echo "Views: $(words $^) files in $(VIEWS_DIR)"

# Copy the layout
$(VIEWS_NAME).gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# Write the abstract, the netlist and the pin order
$(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_pins.csv &: $(VIEWS_ODB) flow/scripts/views_physical.tcl
	mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_pins.csv
	@echo "Views: abstract, netlist and pin order from $(VIEWS_ODB)"
	start=$$SECONDS; \
	LUGWORM_VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	LUGWORM_VIEWS_LEF=$(abspath $(VIEWS_NAME).lef) \
	LUGWORM_VIEWS_VERILOG=$(abspath $(VIEWS_NAME).v) \
	LUGWORM_VIEWS_PINS=$(abspath $(VIEWS_NAME)_pins.csv) \
	$(call views_openroad,views_physical,physical,$(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_pins.csv); \
	echo "Views: abstract, netlist and pin order written in $$((SECONDS - start)) s"
	test -s $(VIEWS_NAME).lef
	test -s $(VIEWS_NAME).v
	test -s $(VIEWS_NAME)_pins.csv

# Write one corner's parasitics and timing model, in a session that has only
# that corner's Liberty files loaded. With several corners in one session the
# fast model takes the slow clock-to-output delays. The model's constraints
# are the functional ones without a driver on the clock ports.
$(VIEWS_NAME)_%.lib $(VIEWS_NAME)_%.spef: $(VIEWS_ODB) flow/scripts/views_corner.tcl \
		flow/sdc/views.sdc flow/sdc/func.sdc flow/sdc/common.sdc flow/sdc/scan_idle.sdc
	mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS_NAME)_$*.lib $(VIEWS_NAME)_$*.spef
	@echo "Views: $* corner from $(VIEWS_ODB), parasitics by $(VIEWS_PARASITICS)"
	start=$$SECONDS; \
	LUGWORM_CORNER=$* \
	LUGWORM_LIBS="$(VIEWS_LIBS_$*)" \
	LUGWORM_RC_SCALE=$(VIEWS_RC_$*) \
	LUGWORM_PARASITICS=$(VIEWS_PARASITICS) \
	LUGWORM_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	LUGWORM_TECH_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_tech.lef \
	LUGWORM_PLATFORM_DIR=$(VIEWS_PLATFORM) \
	LUGWORM_SDC_DIR=$(CURDIR)/flow/sdc \
	LUGWORM_SDC=$(CURDIR)/flow/sdc/views.sdc \
	LUGWORM_VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	LUGWORM_SPEF=$(abspath $(VIEWS_NAME)_$*.spef) \
	LUGWORM_LIBERTY=$(abspath $(VIEWS_NAME)_$*.lib) \
	$(call views_openroad,views_corner,corner_$*,$(VIEWS_NAME)_$*.lib $(VIEWS_NAME)_$*.spef); \
	echo "Views: $* corner written in $$((SECONDS - start)) s"
	test -s $(VIEWS_NAME)_$*.spef
	test -s $(VIEWS_NAME)_$*.lib

# Write each mode's constraints flat, as read at the slow corner with the
# tree built, so that the copy sources nothing
$(VIEWS_NAME)_%.sdc: $(VIEWS_ODB) $(VIEWS_NAME)_slow.spef flow/scripts/views_sdc.tcl flow/sdc/%.sdc \
		flow/sdc/common.sdc flow/sdc/scan.sdc flow/sdc/scan_idle.sdc
	mkdir -p $(VIEWS_LOGS)
	rm -f $@
	@echo "Views: $* constraints"
	start=$$SECONDS; \
	LUGWORM_MODE=$* \
	LUGWORM_LIBS="$(VIEWS_LIBS_slow)" \
	LUGWORM_SDC_DIR=$(CURDIR)/flow/sdc \
	LUGWORM_MODE_SDC=$(CURDIR)/flow/sdc/$*.sdc \
	LUGWORM_VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	LUGWORM_SPEF=$(abspath $(VIEWS_NAME)_slow.spef) \
	LUGWORM_VIEWS_SDC=$(abspath $@) \
	$(call views_openroad,views_sdc,sdc_$*,$@); \
	echo "Views: $* constraints written in $$((SECONDS - start)) s"
	test -s $@
