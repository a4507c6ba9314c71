# Lugworm-DEC scan shift mode

set sdc_dir flow/sdc
if {[info exists ::env(LUGWORM_SDC_DIR)]} {
    set sdc_dir $::env(LUGWORM_SDC_DIR)
}

# Route scan_clk through both clock controllers
set_case_analysis 1 [get_ports test_mode]

# Select scan data at every scan flop
set_case_analysis 1 [get_ports scan_en]

# Hold the functional pulse input of u_occ_mod's clock OR low. Its controller
# keeps the gate closed while scan_en is high, so scan_clk alone clocks the
# registers.
set_case_analysis 0 [get_pins u_occ_mod/u_test_or/u_cell/B]

# Hold the functional pulse input of u_occ_h's clock OR low for the same reason
set_case_analysis 0 [get_pins u_occ_h/u_test_or/u_cell/B]

source $sdc_dir/common.sdc
source $sdc_dir/scan.sdc
