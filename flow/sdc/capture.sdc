# Lugworm-DEC at-speed capture mode

set sdc_dir flow/sdc
if {[info exists ::env(LUGWORM_SDC_DIR)]} {
    set sdc_dir $::env(LUGWORM_SDC_DIR)
}

# Route the gated functional pulses through both clock controllers
set_case_analysis 1 [get_ports test_mode]

# Select functional data at every scan flop for the capture pulses
set_case_analysis 0 [get_ports scan_en]

# Hold scan_clk low, as the capture protocol does from the last shift edge until scan_en rises
set_case_analysis 0 [get_ports scan_clk]

source $sdc_dir/common.sdc
source $sdc_dir/scan_idle.sdc
