# Lugworm-DEC constraints of the functional ECO

set sdc_dir flow/sdc
if {[info exists ::env(LUGWORM_SDC_DIR)]} {
    set sdc_dir $::env(LUGWORM_SDC_DIR)
}
set ::clock_tree_built 1
source $sdc_dir/flow.sdc
source $sdc_dir/tree.sdc

# Give the SRAM clock pins sign-off's hold uncertainty back. The 0.2 ns of
# tree.sdc covered the estimate error of the repair after the tree, and
# route-4's SRAM inputs are signed off with 0.05 ns (+0.090 ns). The ECO
# repairs only what its own change breaks. With 0.2 ns it would again add
# hold buffers that sign-off does not need: the timing ECO on route-4 added
# 88, where sign-off found hold met (+0.078 ns).
set_clock_uncertainty -hold 0.05 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
