# Lugworm-DEC sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells; the ceiling is twice that
cells = 64000

[limits]
# Supply shared with the modulator
ir_drop_pct = 2

[routing]
# TopMetal2 belongs to the SoC
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk_mod"
modes = ["func", "shift", "capture"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "hclk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Modulator bus, source-synchronous with clk_mod
[[timing.port]]
name = "mod_*"
modes = ["func", "capture"]
input_ns = [0.4, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# AXI4-Stream master on hclk
[[timing.port]]
name = "m_axis_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# AHB-Lite slave on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: one 16-bit sample every two clk_mod cycles
[[goal]]
figure = "bench_samples_per_1000_cycles"
min = 500

# Input pins to FIFO write, filter delay included
[[goal]]
figure = "bench_latency_cycles"
max = 72

# Outline fixed at RTL freeze: frozen synthesis at 52% starting utilization, 6:1
[[goal]]
figure = "die_area_um2"
max = 2815200
