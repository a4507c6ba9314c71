# Clock trunks and controller placement

source $::env(LUGWORM_SCRIPTS)/clock_util.tcl

set block [ord::get_db_block]
set ::lw_block $block
set ::lw_dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_x0 [lw_um_of [$core xMin]]
set core_x1 [lw_um_of [$core xMax]]
set core_y0 [lw_um_of [$core yMin]]
set core_y1 [lw_um_of [$core yMax]]
set core_w [expr {$core_x1 - $core_x0}]

# The logic band lies between the two macro rows
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set y0 [lw_um_of [$box yMin]]
    set y1 [lw_um_of [$box yMax]]
    if {$y0 - $core_y0 < $core_y1 - $y1} {
        set band_y0 [expr {max($band_y0, $y1)}]
    } else {
        set band_y1 [expr {min($band_y1, $y0)}]
    }
}
set band_mid [expr {($band_y0 + $band_y1) / 2.0}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
utl::info FLW 910 [format "Clock structure: band %.1f to %.1f um, centre x %.1f um" $band_y0 $band_y1 $centre_x]

# Move both controllers to the band centre
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_occ_mod/* $name]} {
        lw_place $inst [expr {$centre_x - 8}] [expr {$band_mid - 12}]
        incr moved
    } elseif {[string match u_occ_h/* $name]} {
        lw_place $inst [expr {$centre_x - 8}] [expr {$band_mid + 12}]
        incr moved
    }
}
if {$moved < 20} {
    utl::error FLW 911 "Clock structure: only $moved controller cells found"
}
utl::info FLW 912 "Clock structure: $moved controller cells moved to the band centre"

# Buffer the controllers' own registers, which run on the free-running port
# clock, so that each port net carries only the mux, the gate and one buffer
foreach {port controller dy} {clk_mod u_occ_mod -12 hclk u_occ_h 12} {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[lw_is_register $inst]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        utl::error FLW 913 "Clock structure: no controller register on $port"
    }
    # Keep each buffer within the fanout limit of 8
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        lw_buffer_loads sg13g2_buf_4 lw_${port}_occ_regs_$group [expr {$centre_x - 20 - 6 * $group}] \
            [expr {$band_mid + $dy}] [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    }
    utl::info FLW 914 "Clock structure: [llength $loads] controller registers of $port behind their own buffer"
}

# Split a controller's sinks into registers, SRAMs and clock gates
proc controller_sinks {controller} {
    set mux [$::lw_block findInst $controller/u_mode_mux/u_cell]
    if {$mux eq "NULL"} {
        utl::error FLW 915 "Clock structure: no mode mux in $controller"
    }
    set net [[$mux findITerm X] getNet]
    set registers {}
    set macros {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $iterm
        } elseif {[lw_is_register $inst]} {
            lappend registers $iterm
        } elseif {[lw_is_clock_gate $inst]} {
            lappend gates $iterm
        } else {
            utl::error FLW 916 "Clock structure: [$inst getName]/[[$iterm getMTerm] getName] on the $controller clock is neither register nor macro"
        }
    }
    return [list $net $registers $macros $gates]
}

# Centre of the registers below a clock gate, before the tree is built
proc gate_centre {gate} {
    set net [[$gate findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set xs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![lw_is_register [$iterm getInst]]} {
            continue
        }
        lassign [lw_iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend xs $x
        incr count
    }
    if {!$count} {
        utl::error FLW 922 "Clock structure: no register below clock gate [$gate getName]"
    }

    # Refuse a group wider than two eighths of the band: its leaf tree
    # would run along the strip and break the insertion and skew budgets.
    # gate_groups.tcl draws each group into a narrower window after global
    # placement.
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    if {$span > 2 * $::lw_tap_pitch} {
        utl::error FLW 925 [format "Clock structure: registers below clock gate %s span %.0f um, more than %.0f um" \
            [$gate getName] $span [expr {2 * $::lw_tap_pitch}]]
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Move a clock gate to the root of its group, beside a tap buffer and on
# that buffer's input net, and return its output net
proc root_gate {iterm from x y clock} {
    set gate [$iterm getInst]
    lassign [gate_centre $gate] centre_x centre_y count
    $iterm disconnect
    $iterm connect $from
    lw_place $gate $x $y

    # Give the gated net a plain name, which the tree builder's -clk_nets and
    # the parasitics readers take without escapes
    set out [[$gate findITerm GCLK] getNet]
    set stem [string map {\\ "" / _ [ _ ] "" . _} [regsub {/u_cell$} [$gate getName] ""]]
    $out rename lw_gclk_$stem
    lappend ::lw_gates [list [$gate getName] [$out getName] $clock]
    utl::info FLW 923 [format "Clock structure: gate %s for %d registers centred at %.1f %.1f um, placed at %.1f %.1f um" \
        [$gate getName] $count $centre_x $centre_y $x $y]
    return $out
}
set ::lw_gates {}

# Build the clk_mod trunk, one tap for each eighth of the band
set tap_count 8
set tap_pitch [expr {$core_w / $tap_count}]
set ::lw_tap_pitch $tap_pitch
lassign [controller_sinks u_occ_mod] root_net registers macros gates
foreach iterm [concat $registers $macros] {
    $iterm disconnect
}
set trunk_c [lw_net lw_cm_trunk_c]
lw_buffer sg13g2_buf_16 lw_cm_root $centre_x $band_mid $root_net $trunk_c

set taps {}
for {set k 0} {$k < $tap_count} {incr k} {
    lappend taps [expr {$core_x0 + ($k + 0.5) * $tap_pitch}]
}
# A repeater at each tap but the end one drives the next repeater and its own
# tap, so the centre taps come early and are padded after the leaf trees
set tap_input {}
foreach side {w e} order {{3 2 1 0} {4 5 6 7}} {
    set from $trunk_c
    set last [lindex $order end]
    foreach k $order {
        set x [lindex $taps $k]
        if {$k == $last} {
            dict set tap_input $k $from
            break
        }
        set net [lw_net lw_cm_trunk_$k]
        lw_buffer sg13g2_buf_16 lw_cm_repeater_$k $x $band_mid $from $net
        dict set tap_input $k $net
        set from $net
    }
}
set tap_nets {}
for {set k 0} {$k < $tap_count} {incr k} {
    set net [lw_net lw_cm_tap_$k]
    lw_buffer sg13g2_buf_16 lw_cm_tap_driver_$k [lindex $taps $k] [expr {$band_mid - 6}] [dict get $tap_input $k] $net
    lappend tap_nets $net
}
# Move each register to its tap
set per_tap [lrepeat $tap_count 0]
foreach iterm $registers {
    lassign [lw_iterm_xy $iterm] x y
    set k [expr {int(floor(($x - $core_x0) / $tap_pitch))}]
    set k [expr {max(0, min($tap_count - 1, $k))}]
    $iterm connect [lindex $tap_nets $k]
    lset per_tap $k [expr {[lindex $per_tap $k] + 1}]
}
utl::info FLW 917 "Clock structure: clk_mod trunk with $tap_count taps, registers per tap $per_tap, [llength $macros] SRAM clock pins held for the leaf nets"

# Put each clock gate at the tap of the eighth that holds its registers'
# centre, fed like the tap buffer, so that its group starts at the trunk
set by_tap {}
foreach iterm $gates {
    lassign [gate_centre [$iterm getInst]] x y
    set k [expr {int(floor(($x - $core_x0) / $tap_pitch))}]
    dict lappend by_tap [expr {max(0, min($tap_count - 1, $k))}] $iterm
}
set gate_nets {}
set per_tap {}
for {set k 0} {$k < $tap_count} {incr k} {
    set tap_gates [expr {[dict exists $by_tap $k] ? [dict get $by_tap $k] : {}}]
    lappend per_tap [llength $tap_gates]
    if {![llength $tap_gates]} {
        continue
    }

    # Give the gates of a tap a buffer of their own where they would take
    # the trunk net over the fanout limit of 8
    set from [dict get $tap_input $k]
    set used [llength [lsearch -all [lmap iterm [$from getITerms] {$iterm isInputSignal}] 1]]
    if {$used + [llength $tap_gates] > 8} {
        if {[llength $tap_gates] > 8} {
            utl::error FLW 926 "Clock structure: [llength $tap_gates] clock gates at tap $k, more than one buffer drives"
        }
        set feed [lw_net lw_cm_gate_feed_$k]
        lw_buffer sg13g2_buf_16 lw_cm_gate_feed_driver_$k [expr {[lindex $taps $k] + 6}] [expr {$band_mid - 12}] $from $feed
        utl::info FLW 927 "Clock structure: tap $k feeds its [llength $tap_gates] clock gates through a buffer of their own"
        set from $feed
    }
    set slot 0
    foreach iterm $tap_gates {
        set gate_x [expr {[lindex $taps $k] + 12 + 8 * $slot}]
        lappend gate_nets [root_gate $iterm $from $gate_x [expr {$band_mid - 6}] clk_mod]
        incr slot
    }
}
utl::info FLW 924 "Clock structure: [llength $gates] clk_mod clock gates at their taps, gates per tap $per_tap"

# Hold the SRAM clock pins back from the tree builder, which would balance them
# on a tree of their own; clock_balance.tcl hangs them on leaf nets
set ::env(LUGWORM_CLK_MOD_MACRO_PINS) [lw_iterm_names $macros]

# Build the hclk root and its tap at the registers' centre
lassign [controller_sinks u_occ_h] root_net registers macros gates
foreach iterm [concat $registers $macros] {
    $iterm disconnect
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $registers {
    lassign [lw_iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set hclk_x [expr {$sum_x / [llength $registers]}]
set hclk_y [expr {$sum_y / [llength $registers]}]
set hclk_trunk [lw_net lw_hc_trunk]
lw_buffer sg13g2_buf_16 lw_hc_root $centre_x [expr {$band_mid + 6}] $root_net $hclk_trunk
set hclk_tap [lw_net lw_hc_tap]
lw_buffer sg13g2_buf_16 lw_hc_tap_driver $hclk_x $hclk_y $hclk_trunk $hclk_tap
foreach iterm $registers {
    $iterm connect $hclk_tap
}
set slot 0
foreach iterm $gates {
    lappend gate_nets [root_gate $iterm $hclk_trunk [expr {$hclk_x + 12 + 8 * $slot}] $hclk_y hclk]
    incr slot
}
utl::info FLW 918 [format "Clock structure: hclk tap at %.1f %.1f um for %d registers, %d clock gates, %d SRAM clock pins held" \
    $hclk_x $hclk_y [llength $registers] [llength $gates] [llength $macros]]
set ::env(LUGWORM_HCLK_MACRO_PINS) [lw_iterm_names $macros]

# Buffer scan_clk at the west port and then in equal hops of at most 700 um
# to the controllers
set port [$block findBTerm scan_clk]
set net [$port getNet]
set loads {}
foreach iterm [$net getITerms] {
    lappend loads $iterm
}
if {[llength $loads] != 2} {
    utl::error FLW 919 "Clock structure: scan_clk has [llength $loads] loads, expected the two controllers"
}
lassign [lw_bterm_xy $port] port_x port_y
set start_x [expr {$core_x0 + 4}]
set end_x [expr {$centre_x - 60}]
set hops [expr {int(ceil(($end_x - $start_x) / 700.0))}]
set from $net
set scan_nets {}
for {set index 0} {$index <= $hops} {incr index} {
    set next [lw_net lw_scan_clk_$index]
    set x [expr {$start_x + ($end_x - $start_x) * $index / double($hops)}]
    set y [expr {$index == 0 ? $port_y : $band_mid}]
    lw_buffer sg13g2_buf_16 lw_scan_clk_buffer_$index $x $y $from $next
    lappend scan_nets $next
    set from $next
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
}
utl::info FLW 920 "Clock structure: scan_clk through [expr {$hops + 1}] buffers from the west port to both controllers"

# Give trunk and scan_clk nets double width and spacing
set ndr [create_ndr -name LW_CLOCK_2W2S -spacing *2 -width *2]
foreach net [concat [list $trunk_c $hclk_trunk] $scan_nets] {
    assign_ndr -ndr LW_CLOCK_2W2S -net [$net getName]
}
for {set k 0} {$k < $tap_count} {incr k} {
    if {[$block findNet lw_cm_trunk_$k] ne "NULL"} {
        assign_ndr -ndr LW_CLOCK_2W2S -net lw_cm_trunk_$k
    }
}

# Build only the leaf trees below the taps and the gates. The tree builder
# skips a net whose driver is one of its own buffers, so the taps' buf_16
# stays off its list.
set ::env(CTS_ARGS) [list -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets \
    -clk_nets [concat [lmap net $tap_nets {$net getName}] lw_hc_tap [lmap net $gate_nets {$net getName}]]]
set ::env(LUGWORM_CLOCK_GATES) $::lw_gates
utl::info FLW 921 "Clock structure: CTS_ARGS $::env(CTS_ARGS)"
