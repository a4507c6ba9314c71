# Load a placed database for a check of its own

set slow_libs [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)]
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(LUGWORM_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
