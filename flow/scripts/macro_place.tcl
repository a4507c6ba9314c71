# Macro rows along the strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel $::env(LUGWORM_MACRO_CHANNEL)
set halo $::env(LUGWORM_MACRO_HALO)
set fifo_gap $::env(LUGWORM_FIFO_GAP)

# Find the macros by master and hierarchy
proc find_macros {block master_pattern name_pattern count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]] &&
            [string match $name_pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    set found [lsort -dictionary $found]
    if {[llength $found] != $count} {
        error "expected $count macros $master_pattern under $name_pattern, found [llength $found]: $found"
    }
    return $found
}

set delay_macros [find_macros $block RM_IHPSG13_2P_256x32* u_dly/* 4]
set fifo_macros [find_macros $block RM_IHPSG13_2P_256x32* u_fifo/* 2]
set bank_macros [find_macros $block RM_IHPSG13_1P_64x64* * 1]

set width_2p [expr {[[[$block findInst [lindex $delay_macros 0]] getMaster] getWidth] / double($dbu)}]
set height_2p [expr {[[[$block findInst [lindex $delay_macros 0]] getMaster] getHeight] / double($dbu)}]
set height_1p [expr {[[[$block findInst [lindex $bank_macros 0]] getMaster] getHeight] / double($dbu)}]

# Delay line on the south edge, flipped so that its pins face north. Phases
# 0 to 3 lie west of the modulator pins and phases 4 to 7 east of them.
set south_x [list \
    $core_x0 \
    [expr {$core_x0 + $width_2p + $channel}] \
    [expr {$core_x1 - 2 * $width_2p - $channel}] \
    [expr {$core_x1 - $width_2p}]]
foreach name $delay_macros x $south_x {
    puts "Macro $name: south row at x $x, MX"
    place_macro -macro_name $name -location [list $x $core_y0] -orientation MX -exact
}

# FIFO on the north edge, pins facing south, around the gap for the fabric pins
set centre [expr {($core_x0 + $core_x1) / 2.0}]
set north_y [expr {$core_y1 - $height_2p}]
set north_x [list \
    [expr {$centre - $fifo_gap / 2.0 - $width_2p}] \
    [expr {$centre + $fifo_gap / 2.0}]]
foreach name $fifo_macros x $north_x {
    puts "Macro $name: north row at x $x, R0"
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
}

# Correlator bank at the west end of the north row
set name [lindex $bank_macros 0]
puts "Macro $name: north row at x $core_x0, R0"
place_macro -macro_name $name -location [list $core_x0 [expr {$core_y1 - $height_1p}]] -orientation R0 -exact

# Keep cells out of the halo round each macro and out of the channels
# between neighbours. Cells left in a channel are cut off from the band, and
# their wires crowd its mouth.
proc block_area {block dbu x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    return $blockage
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $halo)}]
    set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $halo)}]
    set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $halo)}]
    set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $halo)}]
    block_area $block $dbu $x0 $y0 $x1 $y1
}

foreach {west east} [list [lindex $delay_macros 0] [lindex $delay_macros 1] [lindex $delay_macros 2] [lindex $delay_macros 3]] {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set x0 [expr {[$west_box xMax] / double($dbu)}]
    set x1 [expr {[$east_box xMin] / double($dbu)}]
    set y1 [expr {[$west_box yMax] / double($dbu) + $halo}]
    puts [format "Channel between %s and %s: %.2f um, blocked" $west $east [expr {$x1 - $x0}]]
    block_area $block $dbu $x0 $core_y0 $x1 $y1
}
