# Lugworm-DEC implementation constraints

set sdc_dir flow/sdc
if {[info exists ::env(LUGWORM_SDC_DIR)]} {
    set sdc_dir $::env(LUGWORM_SDC_DIR)
}

# Leave test_mode and scan_en free, so that all three clocks reach the scan
# flops together and shift paths get the same setup and hold repair as
# functional ones. Sign-off holds both by case analysis in each mode.
source $sdc_dir/common.sdc
source $sdc_dir/scan.sdc

# test_mode is static in every mode. It is kept within the scan period like
# scan_en, but its hold and removal checks are dropped, since they would draw
# hold buffers into the reset bypasses and clock controllers for nothing.
set_input_delay -clock scan_clk 0.0 [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
