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

# Time the modulator bus's hold also from the clk_mod pin, where its source
# launches it. Hold then sees the whole tree insertion, so repair adds the
# delay at the bus inputs. Sign-off counts the budget from the mean arrival
# only, as the specification does, so this stays in the flow's constraints.
set_input_delay -clock clk_mod -add_delay -min 0.4 [get_ports {mod_sel[*] mod_frame}]

# test_mode is static in every mode. It is kept within the scan period like
# scan_en, but its hold and removal checks are dropped, since they would draw
# hold buffers into the reset bypasses and clock controllers for nothing.
set_input_delay -clock scan_clk 0.0 [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
