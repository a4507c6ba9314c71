# Lugworm-DEC scan clock and scan ports

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# scan_clk reaches every scan flop through the clock controllers' OR gates, so it
# shares registers with clk_mod and hclk. Their gates are closed while scan_en is
# high, so these pairs never clock together. The bound is half the scan period,
# which leaves the scan ports their budget below, and hold is not checked across.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks scan_clk] -to [get_clocks {clk_mod hclk}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_mod hclk}]

# Same bound towards scan_clk
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks {clk_mod hclk}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {clk_mod hclk}] -to [get_clocks scan_clk]

# Scan ports. The tester drives and strobes them within a quarter of the scan
# period, which leaves 30 ns for the route between the west edge and the
# farthest chain end.
set scan_mean [at_mean_arrival scan_clk]
set_input_delay {*}$scan_mean -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_mean -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_mean -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_mean -min 0.0 [get_ports {scan_out[*]}]
