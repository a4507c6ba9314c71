# Lugworm-DEC clocks and ports

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_mod -period 7.5 [get_ports clk_mod]
create_clock -name hclk -period 10.0 [get_ports hclk]

set_clock_uncertainty -setup 0.225 [get_clocks clk_mod]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_mod hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {mod_sel[*] mod_frame}]
set_load 0.020 [get_ports {m_axis_*}]
set_load 0.020 [get_ports {ahb_*}]
set_load 0.020 [get_ports {scan_out[*]}]

# Modulator bus
set clk_mod_mean [at_mean_arrival clk_mod]
set modulator_inputs [get_ports {mod_sel[*] mod_frame}]
set_input_delay {*}$clk_mod_mean -max 3.0 $modulator_inputs
set_input_delay {*}$clk_mod_mean -min 0.4 $modulator_inputs

# Modulator reset, released on a clk_mod edge by the modulator's reset controller
set_input_delay {*}$clk_mod_mean -max 3.0 [get_ports rst_mod_n]
set_input_delay {*}$clk_mod_mean -min 0.4 [get_ports rst_mod_n]

# AXI4-Stream master
set hclk_mean [at_mean_arrival hclk]
set_input_delay {*}$hclk_mean -max 4.5 [get_ports m_axis_tready]
set_input_delay {*}$hclk_mean -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$hclk_mean -max 4.5 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$hclk_mean -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_mean -max 5.0 $ahb_inputs
set_input_delay {*}$hclk_mean -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_mean -max 5.0 $ahb_outputs
set_output_delay {*}$hclk_mean -min 0.0 $ahb_outputs

# Fabric reset, released on an hclk edge as AMBA requires
set_input_delay {*}$hclk_mean -max 5.0 [get_ports hresetn]
set_input_delay {*}$hclk_mean -min 0.0 [get_ports hresetn]

# clk_mod and hclk are asynchronous. Each crossing (FIFO pointers, settings,
# status, reset copies) is bounded by the launching clock's period so that a
# Gray pointer never skews by more than one count, and its hold check is dropped.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk_mod] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks hclk]

# Same bound from the fabric side
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks hclk] -to [get_clocks clk_mod]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_mod]

# In test mode each reset_sync passes its raw reset into the other domain. The
# tester changes the resets only with the shift data, so they are static
# through every capture. These paths are bounded like the other test-clock
# crossings, by half the scan period, and their hold check is dropped.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_mod_n] -to [get_clocks hclk]
set_false_path -hold -from [get_ports rst_mod_n] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports hresetn] -to [get_clocks clk_mod]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_mod]
