# Block pins in the written order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set halo $::env(LUGWORM_MACRO_HALO)

# Return the bit names of a bus, lowest first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Return a macro's box in microns by master and hierarchy, sorted west to east
proc macro_boxes {block dbu master_pattern name_pattern} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]] &&
            [string match $name_pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return [lsort -real -index 0 $boxes]
}

# Spread pins evenly over a span of one edge, each centred on a routing track
# (boundary is the edge's coordinate)
proc spread_pins {names edge layer from to pitch boundary} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    if {$step < $pitch} {
        error "$count pins do not fit on the $edge edge between $from and $to um"
    }
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        set position [expr {round($position / $pitch) * $pitch}]
        if {$edge eq "south"} {
            set location [list $position $boundary]
            set size {0.2 0.8}
        } elseif {$edge eq "north"} {
            set location [list $position $boundary]
            set size {0.2 0.8}
        } else {
            set location [list $boundary $position]
            set size {0.8 0.2}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "Pins: %d on the %s edge from %.2f to %.2f um, %.2f um apart" $count $edge $from $to $step]
}

set south_macros [macro_boxes $block $dbu RM_IHPSG13_2P_256x32* u_dly/*]
set north_macros [macro_boxes $block $dbu RM_IHPSG13_2P_256x32* u_fifo/*]
set bank [lindex [macro_boxes $block $dbu RM_IHPSG13_1P_64x64* *] 0]

# Modulator bus on the south edge, in the modulator's order: phases 0 to 3,
# the clock, frame and reset, then phases 4 to 7
set modulator_pins [concat \
    [lrange [bus_bits mod_sel 128] 0 63] \
    clk_mod mod_frame rst_mod_n \
    [lrange [bus_bits mod_sel 128] 64 127]]
set from [expr {[lindex $south_macros 1 2] + $halo}]
set to [expr {[lindex $south_macros 2 0] - $halo}]
spread_pins $modulator_pins south Metal2 $from $to 0.48 $die_y0

# Fabric pins on the north edge between the FIFO macros
set fabric_pins [concat \
    [bus_bits m_axis_tdata 64] m_axis_tvalid m_axis_tready \
    ahb_hsel [bus_bits ahb_haddr 12] [bus_bits ahb_htrans 2] ahb_hwrite [bus_bits ahb_hsize 3] \
    [bus_bits ahb_hwdata 32] ahb_hready [bus_bits ahb_hrdata 32] ahb_hreadyout ahb_hresp \
    hclk hresetn]
set from [expr {[lindex $north_macros 0 2] + $halo}]
set to [expr {[lindex $north_macros 1 0] - $halo}]
spread_pins $fabric_pins north Metal2 $from $to 0.48 $die_y1

# Test pins on the west edge, between the two macro rows
set test_pins [concat [bus_bits scan_in 16] [bus_bits scan_out 16] test_mode scan_clk scan_en]
set from [expr {[lindex $south_macros 0 3] + $halo}]
set to [expr {[lindex $bank 1] - $halo}]
spread_pins $test_pins west Metal3 $from $to 0.42 $die_x0

# Every port must have been placed here
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports without a place: $missing"
}
