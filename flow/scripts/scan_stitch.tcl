# Scan chain stitching by placement

source $::env(LUGWORM_SCRIPTS)/gate_groups.tcl
source $::env(LUGWORM_SCRIPTS)/scan_util.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count $::env(LUGWORM_SCAN_CHAINS)
set buffer_master [$db findMaster sg13g2_buf_4]

# Return an instance's centre in microns
proc centre {inst dbu} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return the net on an output pin, making one if the pin is open
proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Add a port buffer at a pin's place, snapped into the core
proc port_buffer {block master name input output bterm core} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Remove a tie cell whose net has lost its last load
proc remove_dead_tie {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "" && [regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# Collect the scan flops by domain
set flops {}
set counts {clk_mod 0 hclk 0}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_domain $inst]
    if {$domain ni {clk_mod hclk}} {
        error "scan flop [$inst getName] is not clocked by a clock controller ($domain)"
    }
    dict set flops [$inst getName] $domain
    dict incr counts $domain
}

# Link a flop to the flop whose D pin is its only load, so that the stages
# of a synchroniser stay neighbours and no chain ends on a first stage
set next {}
set previous {}
dict for {name domain} $flops {
    set net [[[$block findInst $name] findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set target [[$load getInst] getName]
    if {[[$load getMTerm] getName] eq "D" && $target ne $name &&
        [dict exists $flops $target] && [dict get $flops $target] eq $domain} {
        dict set next $name $target
        dict set previous $target $name
    }
}

# Gather linked flops into groups, each placed at its first flop. Heads come
# first; whatever is left lies on a loop, which is cut anywhere.
set groups {}
set grouped {}
foreach pass {heads loops} {
    dict for {name domain} $flops {
        if {[dict exists $grouped $name] || ($pass eq "heads" && [dict exists $previous $name])} {
            continue
        }
        set members {}
        while {$name ne "" && ![dict exists $grouped $name]} {
            dict set grouped $name 1
            lappend members $name
            set name [expr {[dict exists $next $name] ? [dict get $next $name] : ""}]
        }
        lassign [centre [$block findInst [lindex $members 0]] $dbu] x y
        lappend groups [list $domain $x $y $members]
    }
}
set linked [expr {[dict size $flops] - [llength $groups]}]
puts "Scan: [dict size $flops] flops in [llength $groups] groups, $linked kept behind their driver"

# Share the chains between the domains by flop count
set total [expr {[dict get $counts clk_mod] + [dict get $counts hclk]}]
set clk_mod_chains [expr {round($chain_count * double([dict get $counts clk_mod]) / $total)}]
set clk_mod_chains [expr {max(1, min($chain_count - 1, $clk_mod_chains))}]
set domain_chains [list clk_mod $clk_mod_chains hclk [expr {$chain_count - $clk_mod_chains}]]

# Return 1 for a flop whose only data load is one D pin, such as a
# synchroniser's first stage or the source of a qualified crossing
proc feeds_one_d {block name} {
    set net [[[$block findInst $name] findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set data_loads {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && ![regexp {^sg13g2_buf_} $master]} {
            lappend data_loads [[$iterm getMTerm] getName]
        }
    }
    return [expr {$data_loads eq "D"}]
}

# Flops in a list of groups
proc group_flops {slice} {
    set count 0
    foreach group $slice {
        incr count [llength [lindex $group 3]]
    }
    return $count
}

# Cut each domain into slices of equal flop count from west to east. A group
# goes to the slice in which its middle lies, and the cuts are then moved by
# whole groups while that brings two neighbours closer to their share, since
# linked groups are up to 16 flops long.
set chains {}
foreach {domain slices} $domain_chains {
    set members [lsort -real -index 1 [lsearch -all -inline -index 0 $groups $domain]]
    set share [expr {double([dict get $counts $domain]) / $slices}]
    set parts [list {}]
    set taken 0
    foreach group $members {
        set size [llength [lindex $group 3]]
        if {[llength $parts] < $slices && [llength [lindex $parts end]] &&
            $taken + $size / 2.0 > [llength $parts] * $share} {
            lappend parts {}
        }
        set last [lindex $parts end]
        lappend last $group
        lset parts end $last
        incr taken $size
    }
    for {set round 0} {$round < 1000} {incr round} {
        set moved 0
        for {set cut 0} {$cut < [llength $parts] - 1} {incr cut} {
            set west [lindex $parts $cut]
            set east [lindex $parts [expr {$cut + 1}]]
            set before [expr {abs([group_flops $west] - $share) + abs([group_flops $east] - $share)}]
            set to_east [list [lrange $west 0 end-1] [concat [lrange $west end end] $east]]
            set to_west [list [concat $west [lrange $east 0 0]] [lrange $east 1 end]]
            foreach candidate [list $to_east $to_west] {
                lassign $candidate new_west new_east
                if {![llength $new_west] || ![llength $new_east]} {
                    continue
                }
                set after [expr {abs([group_flops $new_west] - $share) + abs([group_flops $new_east] - $share)}]
                if {$after < $before - 0.5} {
                    lset parts $cut $new_west
                    lset parts [expr {$cut + 1}] $new_east
                    set moved 1
                    break
                }
            }
        }
        if {!$moved} {
            break
        }
    }

    # Order each slice as a serpentine over rows sized to its flop density
    foreach slice $parts {
        set xs [lmap item $slice {lindex $item 1}]
        set ys [lmap item $slice {lindex $item 2}]
        set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * \
            ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
        set band [expr {max(4.0, sqrt(2.0 * $area / [llength $slice]))}]
        set keyed {}
        foreach item $slice {
            set row [expr {int(floor([lindex $item 2] / $band))}]
            set along [expr {$row % 2 ? -[lindex $item 1] : [lindex $item 1]}]
            lappend keyed [list $row $along $item]
        }
        set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

        # Move groups from the end to the front until the chain ends on a flop
        # with more than one load, so that no chain ends on the first stage of
        # a crossing
        for {set turn 0} {$turn < [llength $ordered]} {incr turn} {
            if {![feeds_one_d $block [lindex $ordered end 3 end]]} {
                break
            }
            set ordered [concat [lrange $ordered end end] [lrange $ordered 0 end-1]]
        }
        if {$turn == [llength $ordered]} {
            error "no flop of a $domain slice can end its chain"
        }
        set order {}
        foreach item $ordered {
            lappend order {*}[lindex $item 3]
        }
        lappend chains [list $domain $order]
    }
}
if {[llength $chains] != $chain_count} {
    error "built [llength $chains] chains, expected $chain_count"
}

# Stitch each chain from its scan_in port to its scan_out port
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-8s %6s  %-50s %s" chain domain flops first last]
set index 0
foreach chain $chains {
    lassign $chain domain order

    # Feed the first flop from scan_in through a port buffer
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set port_net [$bterm getNet]
    set source ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
            set source [output_net $block [$iterm getInst] X]
        }
    }
    if {$source eq ""} {
        set source [odb::dbNet_create $block "scan_in_${index}_buffered"]
        port_buffer $block $buffer_master "scan_in_${index}_buffer" $port_net $source $bterm $core
    }

    # Shift from each flop's Q into the next flop's scan data pin
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $source
        set source [output_net $block $inst Q]
    }

    # Drive scan_out from the last flop in place of the RTL's tie
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set port_net [$bterm getNet]
    set driver [net_driver $port_net]
    set port_loads [llength [lsearch -all [lmap iterm [$port_net getITerms] {$iterm isInputSignal}] 1]]
    if {$driver ne "" && $port_loads == 0 &&
        [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $source
        remove_dead_tie $old
    } else {
        $bterm disconnect
        set output [odb::dbNet_create $block "scan_out_${index}_buffered"]
        $bterm connect $output
        port_buffer $block $buffer_master "scan_out_${index}_buffer" $source $output $bterm $core
        remove_dead_tie $port_net
    }

    puts $report [format "%-6d %-8s %6d  %-50s %s" $index $domain [llength $order] [lindex $order 0] [lindex $order end]]
    puts [format "Scan: chain %2d in %-7s %5d flops" $index $domain [llength $order]]
    incr index
}
close $report

# Connect the supplies of the buffers added since the grid was built
global_connect
