# Lugworm-DEC constraints added once the clock tree is built

# Time the release of rst_mod_n also from the clk_mod pin, where the
# modulator launches it, as flow.sdc does for the bus's hold. With the tree's
# insertion counted, removal at the early reset branches misses by up to
# 1.46 ns (route-2), so repair must delay those branches. The late branches
# keep the recovery budget that sign-off counts from the mean arrival.
set_input_delay -clock clk_mod -add_delay -min 0.4 [get_ports rst_mod_n]

# Hold into the SRAMs: on route-3 the estimate after the tree gave every SRAM
# data input at least the 0.1 ns hold margin, yet one A_DIN missed by 0.069 ns
# (slow) and 0.063 ns (fast) with extracted parasitics, an estimate error of
# at least 0.17 ns at the macro's clock and data pins. The flow therefore
# repairs hold at the SRAM clock pins with 0.2 ns of uncertainty in place of
# 0.05 ns. Sign-off keeps 0.05 ns.
set_clock_uncertainty -hold 0.2 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
