# Workload power of a placed database

namespace eval ::so {}

# Read the typical corner
read_liberty $::env(PLATFORM_LIB)
foreach name {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)

# Estimate the wires from placement
source $::env(PLATFORM_RC)
estimate_parasitics -placement

# Take the workload's activity
source $::env(POWER_ACTIVITY)
report_power

# Write each instance's power
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    incr count
}
close $table
puts "power_estimate: $count instances written to $::env(POWER_TABLE)"
