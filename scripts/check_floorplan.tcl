# Floorplan and scan check of a placed database

read_db $::env(LUGWORM_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo $::env(LUGWORM_MACRO_HALO)
set channel $::env(LUGWORM_MACRO_CHANNEL)

# Print one check's verdict
proc verdict {name passed detail} {
    if {$passed} {
        puts "check $name: ok ($detail)"
    } else {
        puts "check $name: MISS ($detail)"
        incr ::check_misses
    }
}
set ::check_misses 0

# Return a box in microns
proc microns {box dbu} {
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Return 1 if a value lies within a tolerance of its target
proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# Outline: utilization of the synthesised netlist and the ratio
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(LUGWORM_SYNTH_ODB)
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {$synth_area / $core_area}]
verdict utilization [near $utilization $::env(LUGWORM_UTILIZATION) 0.01] \
    [format "%.1f%% of %.0f um2 by the synthesised cells and macros, target %.0f%%" \
        [expr {100 * $utilization}] $core_area [expr {100 * $::env(LUGWORM_UTILIZATION)}]]
set ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict ratio [near $ratio $::env(LUGWORM_ASPECT) 0.05] \
    [format "core %.2f x %.2f um, %.3f:1" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $ratio]

# Outline: die and core exactly as fixed in the flow settings
set die_box [microns [$block getDieArea] $dbu]
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
proc same_box {box numbers} {
    if {[llength $numbers] != 4} {
        return 0
    }
    foreach value $box number $numbers {
        if {![near $value $number 0.001]} {
            return 0
        }
    }
    return 1
}
verdict die_outline [same_box $die_box $::env(DIE_AREA)] "die $die_box, fixed at $::env(DIE_AREA)"
verdict core_outline [same_box $core_box $::env(CORE_AREA)] "core $core_box, fixed at $::env(CORE_AREA)"

# Macros: rows, order, orientation, flush edges and channels
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[microns [$inst getBBox] $dbu]]
    }
}
set macros [lsort -real -index 3 $macros]
set delay [lsearch -all -inline -glob -index 0 $macros u_dly/*]
set fifo [lsearch -all -inline -glob -index 0 $macros u_fifo/*]
set bank [lsearch -all -inline -glob -index 1 $macros RM_IHPSG13_1P_64x64*]
verdict macro_count [expr {[llength $macros] == 7 && [llength $delay] == 4 && [llength $fifo] == 2 && [llength $bank] == 1}] \
    "[llength $macros] macros: [llength $delay] delay line, [llength $fifo] FIFO, [llength $bank] bank"

foreach macro $delay {
    lassign $macro name master orient x0 y0 x1 y1
    verdict "south_row $name" [expr {$orient eq "MX" && [near $y0 $core_y0 0.01]}] \
        [format "%s at %.2f, %.2f, pins facing north" $orient $x0 $y0]
}
lassign [lindex $delay 0] - - - x0
lassign [lindex $delay 3] - - - - - x1
verdict south_flush [expr {[near $x0 $core_x0 0.01] && [near $x1 $core_x1 0.01]}] \
    [format "west macro at %.2f, east macro ends at %.2f" $x0 $x1]
foreach {west east} {0 1 2 3} {
    set gap [expr {[lindex $delay $east 3] - [lindex $delay $west 5]}]
    verdict "channel [lindex $delay $west 0]" [near $gap $channel 0.5] [format "%.2f um to its east neighbour" $gap]
}
set sorted_names [lsort -dictionary [lmap macro $delay {lindex $macro 0}]]
verdict phase_order [expr {$sorted_names eq [lmap macro $delay {lindex $macro 0}]}] \
    "west to east: [lmap macro $delay {lindex $macro 0}]"

foreach macro [concat $fifo $bank] {
    lassign $macro name master orient x0 y0 x1 y1
    verdict "north_row $name" [expr {$orient eq "R0" && [near $y1 $core_y1 0.01]}] \
        [format "%s at %.2f, %.2f, pins facing south" $orient $x0 $y0]
}
set gap [expr {[lindex $fifo 1 3] - [lindex $fifo 0 5]}]
set centre [expr {([lindex $fifo 1 3] + [lindex $fifo 0 5]) / 2.0}]
verdict fifo_gap [expr {[near $gap $::env(LUGWORM_FIFO_GAP) 1.0] && [near $centre [expr {($core_x0 + $core_x1) / 2}] 1.0]}] \
    [format "%.2f um centred at %.2f" $gap $centre]
verdict bank_west [near [lindex $bank 0 3] $core_x0 0.01] [format "at %.2f" [lindex $bank 0 3]]

# Keep-outs: a blockage over each macro's halo and over each channel, and no
# standard cell inside one
set blockages [lmap blockage [$block getBlockages] {microns [$blockage getBBox] $dbu}]
foreach macro $macros {
    lassign $macro name - - x0 y0 x1 y1
    set want [list [expr {max($core_x0, $x0 - $halo)}] [expr {max($core_y0, $y0 - $halo)}] \
        [expr {min($core_x1, $x1 + $halo)}] [expr {min($core_y1, $y1 + $halo)}]]
    set covered 0
    foreach box $blockages {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= [lindex $want 0] + 0.01 && $by0 <= [lindex $want 1] + 0.01 &&
            $bx1 >= [lindex $want 2] - 0.01 && $by1 >= [lindex $want 3] - 0.01} {
            set covered 1
        }
    }
    verdict "halo $name" $covered "$halo um keep-out"
}
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lassign [$inst getOrigin] x y
        if {($x - [$core xMin]) % round(0.48 * $dbu) || ($y - [$core yMin]) % round(3.78 * $dbu)} {
            set legal 0
            break
        }
    }
}
set intruders 0
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [microns [$inst getBBox] $dbu] x0 y0 x1 y1
    foreach box $blockages {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 - 0.01 && $bx0 + 0.01 < $x1 && $y0 < $by1 - 0.01 && $by0 + 0.01 < $y1} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] lies in a keep-out"
            }
            break
        }
    }
}
if {$legal} {
    verdict keep_out_empty [expr {$intruders == 0}] "$intruders cells inside macro halos or channels"
} else {
    puts "check keep_out_empty: not judged, the cells are not legalised yet"
}

# Pins: sides, orders and layers
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set die [$block getDieArea]
set sides {south {} north {} west {} east {}}
set signal_layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                dict set supply_layers $layer 1
                continue
            }
            dict set signal_layers $layer 1
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box yMin] <= [$die yMin]} {
                dict lappend sides south [list $name $x]
            } elseif {[$box yMax] >= [$die yMax]} {
                dict lappend sides north [list $name $x]
            } elseif {[$box xMin] <= [$die xMin]} {
                dict lappend sides west [list $name $y]
            } else {
                dict lappend sides east [list $name $y]
            }
        }
    }
}
set orders [dict create \
    south [concat [lrange [bus_bits mod_sel 128] 0 63] clk_mod mod_frame rst_mod_n [lrange [bus_bits mod_sel 128] 64 127]] \
    north [concat [bus_bits m_axis_tdata 64] m_axis_tvalid m_axis_tready ahb_hsel [bus_bits ahb_haddr 12] \
        [bus_bits ahb_htrans 2] ahb_hwrite [bus_bits ahb_hsize 3] [bus_bits ahb_hwdata 32] ahb_hready \
        [bus_bits ahb_hrdata 32] ahb_hreadyout ahb_hresp hclk hresetn] \
    west [concat [bus_bits scan_in 16] [bus_bits scan_out 16] test_mode scan_clk scan_en] \
    east {}]
dict for {side expected} $orders {
    set found [lmap pin [lsort -real -index 1 [dict get $sides $side]] {lindex $pin 0}]
    set first ""
    foreach want $expected have $found {
        if {$want ne $have} {
            set first "first difference: $want expected, $have found"
            break
        }
    }
    verdict "pin_order $side" [expr {$first eq ""}] \
        [expr {$first eq "" ? "[llength $found] pins in the written order" : $first}]
}
set positions [lmap pin [dict get $sides north] {lindex $pin 1}]
if {[llength $positions]} {
    verdict fabric_pins_in_gap [expr {[tcl::mathfunc::min {*}$positions] > [lindex $fifo 0 5] &&
        [tcl::mathfunc::max {*}$positions] < [lindex $fifo 1 3]}] "between the FIFO macros"
}
set positions [lmap pin [dict get $sides south] {lindex $pin 1}]
if {[llength $positions]} {
    verdict modulator_pins_in_gap [expr {[tcl::mathfunc::min {*}$positions] > [lindex $delay 1 5] &&
        [tcl::mathfunc::max {*}$positions] < [lindex $delay 2 3]}] "between the delay-line macros"
}

# Layers: signal pins on the kit's pin layers, supplies on TopMetal1 only,
# signal routing no higher than Metal5 and nothing on TopMetal2
verdict signal_pin_layers [expr {[lsort [dict keys $signal_layers]] eq {Metal2 Metal3}}] \
    "[lsort [dict keys $signal_layers]]"
verdict supply_pin_layers [expr {[dict keys $supply_layers] eq {TopMetal1}}] "[dict keys $supply_layers]"
verdict routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
    "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high_wires 0
set supply_wire_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    dict set supply_wire_layers [[$via getTopLayer] getName] 1
                } else {
                    dict set supply_wire_layers [[$box getTechLayer] getName] 1
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    set high 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            if {[[odb::dbWirePathShape_layer_get $shape] getName] in {TopMetal1 TopMetal2}} {
                set high 1
            }
        }
    }
    incr high_wires $high
}
verdict signal_wires [expr {$high_wires == 0}] "$high_wires signal nets above Metal5"
verdict no_top_metal2 [expr {![dict exists $supply_wire_layers TopMetal2]}] \
    "supply grid on [lsort [dict keys $supply_wire_layers]]"

# Scan: every chain from its scan_in to its scan_out, within one domain,
# balanced, with the clock controllers' flops off the chains
set scan_flops 0
set controller_scan 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        incr scan_flops
        if {[regexp {^u_occ_(mod|h)/} [$inst getName]]} {
            incr controller_scan
        }
    }
}
verdict controllers_off_chains [expr {$controller_scan == 0}] "$controller_scan scan flops in u_occ_mod and u_occ_h"

# Follow a net through buffers to the scan data pins that it feeds
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_loads $output]
            }
        }
    }
    return $loads
}

# Return the ports that a net reaches through buffers
proc port_loads {net} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend ports {*}[port_loads $output]
            }
        }
    }
    return $ports
}

# Return the clock controller that a register's clock traces back to. Clock
# nets are large, so each net's answer is kept.
proc controller_of {inst} {
    set first [[$inst findITerm CLK] getNet]
    if {$first eq "NULL"} {
        return ""
    }
    if {[info exists ::controller_by_net([$first getName])]} {
        return $::controller_by_net([$first getName])
    }
    set controller ""
    set net $first
    for {set depth 0} {$depth < 64} {incr depth} {
        set source ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set source [$candidate getInst]
                break
            }
        }
        if {$source eq ""} {
            break
        }
        if {[regexp {^(u_occ_mod|u_occ_h)/} [$source getName] -> controller]} {
            break
        }
        if {[regexp {^sg13g2_s?lgcp_} [[$source getMaster] getName]]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$source getMaster] getName]]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} {
            break
        }
    }
    set ::controller_by_net([$first getName]) $controller
    return $controller
}

set chains 0
set chained 0
set lengths {}
for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set loads [scan_loads [$bterm getNet]]
    set length 0
    set domains {}
    set ends ""
    while {[llength $loads] == 1} {
        set inst [lindex $loads 0]
        dict set domains [controller_of $inst] 1
        incr length
        if {$length > 100000} {
            break
        }
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            break
        }
        set ends [port_loads $output]
        set loads [scan_loads $output]
    }
    set closed [expr {"scan_out\[$index\]" in $ends && [llength $loads] == 0}]
    if {$closed} {
        set data_loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && ![regexp {^sg13g2_buf_} $master]} {
                lappend data_loads [[$iterm getMTerm] getName]
            }
        }
        verdict "chain_end $index" [expr {$data_loads ne "D"}] \
            "last flop [$inst getName] is no synchroniser's first stage"
    }
    if {$closed} {
        incr chains
        incr chained $length
        set domain [join [dict keys $domains] +]
        dict lappend lengths $domain $length
        puts "  chain $index: $length flops clocked from $domain"
    } else {
        puts "  chain $index from scan_in\[$index\] breaks after $length flops"
    }
}
verdict chain_count [expr {$chains == $::env(LUGWORM_SCAN_CHAINS)}] \
    "$chains chains from scan_in to scan_out, $::env(LUGWORM_SCAN_CHAINS) wanted"
verdict chains_cover_flops [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# Chains: one domain each, balanced within the domain
dict for {domain counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    verdict "chains_in $domain" [expr {$domain in {u_occ_mod u_occ_h}}] "[llength $counts] chains"
    verdict "chain_balance $domain" [expr {$spread <= max(8, 0.02 * [tcl::mathfunc::max {*}$counts])}] \
        "lengths [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
}

if {$::check_misses} {
    puts "check_floorplan: $::check_misses checks missed"
    exit 1
}
puts "check_floorplan: every check passed"
