# Setup repair at placement

source $::env(LUGWORM_SCRIPTS)/read_data_buffers.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 900 "Placement violations after repair: [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Connect the supplies of the cells added since the grid was built
global_connect
