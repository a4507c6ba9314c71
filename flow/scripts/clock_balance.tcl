# Clock tree balance and repair

source $::env(LUGWORM_SCRIPTS)/clock_util.tcl
source $::env(LUGWORM_SCRIPTS)/reset_tree.tcl

set block [ord::get_db_block]
set ::lw_block $block
set ::lw_dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# Give each SRAM clock pin a buffer chain of its own from its tap, three stages
# to start with and padded below to the registers' latency. The tree's leaf
# nets are full at the fanout limit.
proc sram_tap {clock x} {
    if {$clock eq "hclk"} {
        return lw_hc_tap
    }
    set k [expr {int(floor(($x - $::core_x0) / $::tap_pitch))}]
    return lw_cm_tap_[expr {max(0, min(7, $k))}]
}

set core [$block getCoreArea]
set ::core_x0 [lw_um_of [$core xMin]]
set ::tap_pitch [expr {([lw_um_of [$core xMax]] - $::core_x0) / 8.0}]
set ::sram_pins {}
set ::sram_taps {}
foreach {clock macro_pins} [list clk_mod $::env(LUGWORM_CLK_MOD_MACRO_PINS) hclk $::env(LUGWORM_HCLK_MACRO_PINS)] {
    foreach name $macro_pins {
        set iterm [lw_find_iterm $name]
        lassign [lw_iterm_xy $iterm] x y
        set tap [sram_tap $clock $x]
        set box [[[[$block findNet $tap] getFirstOutput] getInst] getBBox]
        set tap_x [lw_um_of [$box xMin]]
        set tap_y [lw_um_of [$box yMin]]
        set net [$block findNet $tap]
        set stem [string map {\\ "" / _ [ _ ] _ . _} $name]
        for {set stage 1} {$stage <= 3} {incr stage} {
            set out [lw_net lw_sram_${stem}_${stage}_net]
            lw_buffer sg13g2_buf_4 lw_sram_${stem}_$stage \
                [expr {$tap_x + ($x - $tap_x) * $stage / 3.0}] [expr {$tap_y + ($y - $tap_y) * $stage / 3.0}] $net $out
            set net $out
        }
        $iterm connect $net
        dict set ::sram_pins $name $clock
        dict set ::sram_taps $name $tap
        utl::info FLW 941 [format "Clock balance: %s on %s from %s, %.0f um" $name $clock $tap \
            [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
    }
}

# Add one buffer at an SRAM clock pin
proc pad_pin {name} {
    set iterm [lw_find_iterm $name]
    set net [$iterm getNet]
    set stem [string map {\\ "" / _ [ _ ] _ . _} $name]
    set index 4
    while {[$::lw_block findInst lw_sram_${stem}_$index] ne "NULL"} {
        incr index
    }
    lassign [lw_iterm_xy $iterm] x y
    set out [lw_net lw_sram_${stem}_${index}_net]
    $iterm disconnect
    $iterm connect $out
    lw_buffer sg13g2_buf_4 lw_sram_${stem}_$index $x $y $net $out
}

# Roots of the leaf trees: the taps and the clock gates beside them, each
# with its clock
set ::roots {}
for {set k 0} {$k < 8} {incr k} {
    dict set ::roots lw_cm_tap_$k clk_mod
}
dict set ::roots lw_hc_tap hclk
foreach gate $::env(LUGWORM_CLOCK_GATES) {
    lassign $gate name net clock
    dict set ::roots $net $clock
}

# Measure the mean register latency below each root
set_propagated_clock [all_clocks]
proc measure {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means {}
    dict for {root clock} $::roots {
        lassign [lw_tree_below [$::lw_block findNet $root]] leaf_nets sinks
        set sum 0.0
        set count 0
        foreach iterm $sinks {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set name [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            set found [lw_clock_arrivals $name]
            if {![dict exists $found $clock]} {
                utl::error FLW 942 "Clock balance: no $clock arrival at $name"
            }
            set sum [expr {$sum + [dict get $found $clock]}]
            incr count
        }
        if {!$count} {
            utl::error FLW 943 "Clock balance: no registers below $root"
        }
        dict set means $root [expr {$sum / $count}]
    }
    return $means
}

# Add one pad buffer ahead of a tap buffer or a clock gate
proc pad_tap {root} {
    set driver [[[$::lw_block findNet $root] getFirstOutput] getInst]
    set input [$driver findITerm [expr {[lw_is_clock_gate $driver] ? "CLK" : "A"}]]
    set net [$input getNet]
    set stem [string map {\\ "" / _ [ _ ] _ . _} $root]
    set index 0
    while {[$::lw_block findInst ${stem}_pad_$index] ne "NULL"} {
        incr index
    }
    lassign [lw_iterm_xy $input] x y
    set out [lw_net ${stem}_pad_${index}_net]
    $input disconnect
    $input connect $out
    lw_buffer sg13g2_buf_4 ${stem}_pad_$index [expr {$x - 8}] $y $net $out
}

# Pad every tap and gate to the latest clk_mod root as first measured, hclk
# included, to within half a pad stage (0.13 ns). A target that follows the
# latest root climbs with every overshoot.
set tolerance 0.065
for {set round 0} {$round < 12} {incr round} {
    set means [measure]
    set clk_mod_means [lmap k {0 1 2 3 4 5 6 7} {dict get $means lw_cm_tap_$k}]
    if {$round == 0} {
        set target 0.0
        dict for {root clock} $::roots {
            if {$clock eq "clk_mod"} {
                set target [expr {max($target, [dict get $means $root])}]
            }
        }
    }
    utl::info FLW 944 [format "Clock balance round %d: clk_mod tap means %s ns, hclk mean %.3f ns, target %.3f ns" \
        $round [join [lmap t $clk_mod_means {format %.3f $t}] " "] [dict get $means lw_hc_tap] $target]
    set padded 0
    set padded_roots {}
    dict for {root clock} $::roots {
        set mean [dict get $means $root]
        if {[string match lw_gclk_* $root]} {
            utl::info FLW 948 [format "Clock balance round %d: gate root %s at %.3f ns" $round $root $mean]
        }
        if {$target - $mean > $tolerance} {
            pad_tap $root
            lappend padded_roots $root
            incr padded
        }
    }

    # Leave an SRAM pin for the next round when its tap took a pad in this
    # one, since that pad delays the pin's chain as well
    dict for {name clock} $::sram_pins {
        set arrival [dict get [lw_clock_arrivals $name] $clock]
        if {$round == 0 || $target - $arrival > $tolerance} {
            utl::info FLW 946 [format "Clock balance round %d: %s at %.3f ns" $round $name $arrival]
        }
        if {[dict get $::sram_taps $name] in $padded_roots} {
            continue
        }
        if {$target - $arrival > $tolerance} {
            pad_pin $name
            incr padded
        }
    }
    if {!$padded} {
        break
    }
}
if {$padded} {
    utl::warn FLW 945 "Clock balance: taps still short after $round rounds"
}

detailed_placement

# Build rst_mod_n's tree again, balanced (reset_tree.tcl)
lw_reset_tree rst_mod_n
detailed_placement

# Strengthen the hresetn tree. Placement built it from single-drive buffers,
# ten deep across the strip, and setup repair keeps each cell's footprint.
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set resized 0
foreach port {hresetn} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            lappend queue [[$inst findITerm X] getNet]
            if {[[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} {
                $inst swapMaster $strong
                incr resized
            }
        }
    }
}
utl::info FLW 947 "Clock balance: $resized reset tree buffers resized to sg13g2_buf_8"

# Read the constraints again with the tree built, so that the port budgets
# count from its mean arrival, then repair setup and hold
set ::clock_tree_built 1
set ::env(LUGWORM_SDC_DIR) $::env(LUGWORM_ROOT)/flow/sdc
source $::env(LUGWORM_SDC_DIR)/flow.sdc
source $::env(LUGWORM_SDC_DIR)/tree.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lw_reset_tree_report rst_mod_n
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 4 -endpoint_path_count 1 -digits 3
orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# Repair hold with 0.1 ns in hand from here on. The routed design lost up to
# 0.02 ns of hold at the fast corner to extraction with 0.05 ns.
set ::env(HOLD_SLACK_MARGIN) 0.1
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
lw_reset_tree_report rst_mod_n
report_worst_slack -max
report_worst_slack -min
report_tns
