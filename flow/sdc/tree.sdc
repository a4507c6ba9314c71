# Lugworm-DEC constraints added once the clock tree is built

# Time the release of rst_mod_n also from the clk_mod pin, where the
# modulator launches it, as flow.sdc does for the bus's hold. With the tree's
# insertion counted, removal at the early reset branches misses by up to
# 1.46 ns (route-2), so repair must delay those branches. The late branches
# keep the recovery budget that sign-off counts from the mean arrival.
set_input_delay -clock clk_mod -add_delay -min 0.4 [get_ports rst_mod_n]
