# Lugworm-DEC scan ports outside shift mode

# The chains do not shift in this mode, so scan_in reaches no register and
# scan_out shows the state of a chain's last flop. They are timed against the
# functional clocks with a nominal half nanosecond outside, so that every port
# has a delay; scan_out takes both clocks because a chain ends in either domain.
set_input_delay {*}$clk_mod_mean -max 0.5 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_mod_mean -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_mod_mean -max 0.5 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_mod_mean -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$hclk_mean -add_delay -max 0.5 [get_ports {scan_out[*]}]
set_output_delay {*}$hclk_mean -add_delay -min 0.0 [get_ports {scan_out[*]}]
