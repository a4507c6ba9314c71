# Lugworm-DEC flow settings

export DESIGN_NAME = lugworm_dec
export DESIGN_NICKNAME = lugworm_dec
export PLATFORM = ihp-sg13g2

export LUGWORM_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/..)
export LUGWORM_SCRIPTS = $(LUGWORM_ROOT)/flow/scripts
export LUGWORM_SDC_DIR = $(LUGWORM_ROOT)/flow/sdc

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(LUGWORM_ROOT)/rtl/*.v))
export VERILOG_INCLUDE_DIRS = $(LUGWORM_ROOT)/rtl
export SDC_FILE = $(LUGWORM_SDC_DIR)/flow.sdc

# SRAM macros from the PDK, with slow and fast views for the two corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Synthesis: keep every module, so that cells carry their unit's name, and map
# with ABC's area script
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Floorplan: the outline is fixed at RTL freeze and reserved by the SoC, so a
# later synthesis or an ECO must not move it. Derived in the specification
# (Floorplan): frozen synthesis at 52% starting utilization, 6:1, one row and
# ten sites for the pins on each side.
export LUGWORM_UTILIZATION = 0.52
export LUGWORM_ASPECT = 6
export DIE_AREA = 0 0 4092.00 687.96
export CORE_AREA = 4.80 3.78 4087.20 684.18
export POST_FLOORPLAN_TCL = $(LUGWORM_SCRIPTS)/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(LUGWORM_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(LUGWORM_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Macros in two rows along the long edges, pins after them
export LUGWORM_MACRO_CHANNEL = 40
export LUGWORM_MACRO_HALO = 10
export LUGWORM_FIFO_GAP = 280
export MACRO_PLACEMENT_TCL = $(LUGWORM_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 40 40
export POST_MACRO_PLACE_TCL = $(LUGWORM_SCRIPTS)/io_pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Power grid
export PDN_TCL = $(LUGWORM_SCRIPTS)/pdn.tcl

# Placement: gated register groups drawn to their root and chains stitched
# after global placement (gate_groups.tcl from scan_stitch.tcl), setup
# repaired after legalisation
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1

# Leave out the routability mode. On route-4 it ran 675 iterations, about
# half of global placement, and ended on its own snapshot at a congestion
# estimate of 1.08 against 1.11 without it (0.21% inflation), and that
# placement routed with no overflow.
export GPL_ROUTABILITY_DRIVEN = 0
export LUGWORM_SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_TCL = $(LUGWORM_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LUGWORM_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.05

# Repair capacitance with a margin: an SRAM output was left 2% over its own
# 64 fF limit without one
export CAP_MARGIN = 10

# Clock tree: the project's trunk, tap buffers, controller placement and
# scan_clk route first; the tree builder then builds only the leaf trees below
# the taps (clock_trunk.tcl sets CTS_ARGS). Afterwards the SRAM clock pins go
# onto leaf nets, the taps are padded to one latency, and the constraints are
# read again with the tree built before setup and hold repair
# (clock_balance.tcl). The fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(LUGWORM_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL = $(LUGWORM_SCRIPTS)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Routing: estimates after global routing use Metal5's extracted capacitance
export LAYER_PARASITICS_FILE = $(LUGWORM_SCRIPTS)/layer_rc.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LUGWORM_SCRIPTS)/global_route_layers.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Finish: plain names for the SPEF
export PRE_FINAL_REPORT_TCL = $(LUGWORM_SCRIPTS)/final_names.tcl
