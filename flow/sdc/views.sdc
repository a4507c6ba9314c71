# Lugworm-DEC functional constraints for the timing model

set sdc_dir flow/sdc
if {[info exists ::env(LUGWORM_SDC_DIR)]} {
    set sdc_dir $::env(LUGWORM_SDC_DIR)
}

# Read the functional constraints with no driving cell on the clock ports.
# write_timing_model adds a port's driver delay to every arc that starts
# there, while in the SoC the chip's own clock tree drives these pins.
# OpenSTA has no command that removes a driving cell, so set_driving_cell
# leaves these ports out while func.sdc is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
    set ports {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] ni {clk_mod hclk scan_clk}} {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        views_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
try {
    source $sdc_dir/func.sdc
} finally {
    rename set_driving_cell ""
    rename views_set_driving_cell set_driving_cell
}
