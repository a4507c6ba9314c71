# Lugworm-DEC functional mode

set sdc_dir flow/sdc
if {[info exists ::env(LUGWORM_SDC_DIR)]} {
    set sdc_dir $::env(LUGWORM_SDC_DIR)
}

# Select the functional clocks in both clock controllers
set_case_analysis 0 [get_ports test_mode]

# Select functional data at every scan flop
set_case_analysis 0 [get_ports scan_en]

# Hold scan_clk low, as the test pad does outside shift mode
set_case_analysis 0 [get_ports scan_clk]

source $sdc_dir/common.sdc
source $sdc_dir/scan_idle.sdc
