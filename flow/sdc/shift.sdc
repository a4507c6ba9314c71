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

# The tester drives the resets in this mode, within the scan period like
# scan_en, so time them against scan_clk at every register as well.
# Otherwise their functional input delays (common.sdc) reach the scan_clk
# registers only under the bound from clk_mod and hclk of scan.sdc, which is
# meant for register pairs, caps recovery at 20 ns and drops removal (9,235
# endpoints on route-4). Sign-off wants that bound to stay on every path
# between the clocks, so the functional copies keep it.
set_input_delay {*}$scan_mean -add_delay -max 10.0 [get_ports {rst_mod_n hresetn}]
set_input_delay {*}$scan_mean -add_delay -min 0.0 [get_ports {rst_mod_n hresetn}]
