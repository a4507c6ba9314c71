# Lugworm-DEC scan ports outside shift mode

# The chains do not shift in this mode, so scan_in reaches only the first
# flop's scan data pin and scan_out shows the state of a chain's last flop.
# They are timed against the clock of their chain's domain with a nominal
# half nanosecond outside, so that every port has a delay. Chains 0 to 14
# lie in the clk_mod domain and chain 15 in hclk (scan_stitch.tcl shares
# the chains by flop count). Against both clocks, the ports of one chain
# would fall under the bounds between the domains of common.sdc.
set clk_mod_scan_in {}
set clk_mod_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_mod_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_mod_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_mod_mean -max 0.5 $clk_mod_scan_in
set_input_delay {*}$clk_mod_mean -min 0.0 $clk_mod_scan_in
set_output_delay {*}$clk_mod_mean -max 0.5 $clk_mod_scan_out
set_output_delay {*}$clk_mod_mean -min 0.0 $clk_mod_scan_out
set_input_delay {*}$hclk_mean -max 0.5 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_mean -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_mean -max 0.5 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_mean -min 0.0 [get_ports {scan_out[15]}]
