# Parasitics of the routed design

source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(LUGWORM_ECO_ODB)
source $::env(LUGWORM_SCRIPTS)/eco_parasitics.tcl
extract_corners 5_4_eco_before
