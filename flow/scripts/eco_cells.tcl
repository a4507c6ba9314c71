# Cells that the ECO added, with their boxes

read_db $::env(LUGWORM_ECO_FINAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the start database into one of its own
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(LUGWORM_ECO_START_ODB)
set start [[$start_db getChip] getBlock]

# Write every instance that the start lacks, fill and tap cells aside
set channel [open $::env(LUGWORM_ECO_CELLS) w]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_fill*" $master] || [string match "sg13g2_decap*" $master]
            || [$start findInst [$inst getName]] ne "NULL"} {
        continue
    }
    set box [$inst getBBox]
    puts $channel [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] $master \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr count
}
close $channel
puts "ECO cells: $count written to $::env(LUGWORM_ECO_CELLS)"
if {!$count} {
    error "ECO cells: the final database has no cell that the start lacks"
}
