# Clock tree report in one mode at one corner

set mode $::env(LUGWORM_MODE)
set corner $::env(LUGWORM_CORNER)
set odb build/flow/results/ihp-sg13g2/lugworm_dec/base/4_cts.odb
if {[info exists ::env(LUGWORM_CHECK_ODB)]} {
    set odb $::env(LUGWORM_CHECK_ODB)
}
set failures 0
set figures 0

# Fail on anything that can't be measured
proc give_up {message} {
    puts "Clock $::mode $::corner: FAIL $message"
    exit 1
}

# Limits in ns. LUGWORM_CLOCK_LIMIT_SCALE multiplies every limit, which only
# serves to show a passing run, so leave it unset for a real report.
set scale 1.0
if {[info exists ::env(LUGWORM_CLOCK_LIMIT_SCALE)]} {
    set scale $::env(LUGWORM_CLOCK_LIMIT_SCALE)
}
set insertion_limit [dict create clk_mod 2.7 hclk 2.7 scan_clk 3.5]
set skew_limit 0.6
set controller_limit [expr {0.2 + 0.45}]
set tree_limit 2.0
set scan_route_limit 0.8
set chain_end_limit [expr {0.02 * 40.0}]
if {$scale != 1.0} {
    puts "Clock $mode $corner: every limit scaled by $scale"
}

# Compare a figure with its limit and print the verdict
proc judge {figure limit} {
    incr ::figures
    set limit [expr {$limit * $::scale}]
    if {$figure <= $limit} {
        return [format "%.3f ns (limit %.3f) PASS" $figure $limit]
    }
    incr ::failures
    return [format "%.3f ns (limit %.3f) MISS" $figure $limit]
}

# Clocks each mode must carry
set expected [dict create func {clk_mod hclk} capture {clk_mod hclk} shift {scan_clk}]
if {![dict exists $expected $mode]} {
    give_up "unknown mode $mode"
}

# Read the kit's Liberty at this corner
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
    slow {
        set cell_suffix slow_1p08V_125C
        set sram_suffix slow_1p08V_125C
    }
    fast {
        set cell_suffix fast_1p32V_m40C
        set sram_suffix fast_1p32V_m55C
    }
    default {
        give_up "unknown corner $corner"
    }
}
set libs [list $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
lappend libs {*}[lsort [glob -nocomplain $lib_dir/sg13g2_sram/lib/*_$sram_suffix.lib]]
foreach lib $libs {
    if {![file readable $lib]} {
        give_up "no Liberty $lib"
    }
    read_liberty $lib
}

# Load the database and the mode
foreach file [list $odb flow/sdc/$mode.sdc] {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}
read_db $odb
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
source $flow_home/platforms/ihp-sg13g2/setRC.tcl
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]

# Read the routed design's extracted parasitics where the flow wrote them,
# else estimate wires as the flow did
set spef [file rootname $odb].spef
if {[file readable $spef]} {
    read_spef $spef
    set wires "extracted parasitics ([file tail $spef])"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set wires "global routes"
} else {
    estimate_parasitics -placement
    set wires "placement"
}
sta::worst_slack_cmd max
puts "Clock $mode $corner: [file tail $odb], wires from $wires, late rise arrivals with derate"

# Latest rising arrival of each clock at a pin, as {clock ns}
source flow/scripts/clock_util.tcl
proc arrivals {pin_name} {
    if {[get_pins -quiet $pin_name] eq ""} {
        give_up "no pin $pin_name"
    }
    return [lw_clock_arrivals $pin_name]
}

# Arrival of one clock at a pin
proc arrival {pin_name clock} {
    set found [arrivals $pin_name]
    if {![dict exists $found $clock]} {
        give_up "no $clock arrival at $pin_name"
    }
    return [dict get $found $clock]
}

# Sort register clock pins by clock. The controllers' own registers run on
# the free-running clock ahead of the tree, so they are counted apart.
set domains {}
set controller_registers 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_occ_* $name]} {
        incr controller_registers
        continue
    }
    set found [arrivals $name]
    if {![dict size $found]} {
        incr unclocked
        continue
    }
    dict for {clock time} $found {
        dict lappend domains $clock $time
        if {![info exists latest($clock)] || $time > $latest($clock)} {
            set latest($clock) $time
            set farthest($clock) $name
        }
    }
}
puts "Clock $mode $corner: $controller_registers controller registers left out"
if {$unclocked} {
    give_up "$unclocked registers without a clock"
}

# Check the clocks each mode must carry
foreach clock [dict get $expected $mode] {
    if {![dict exists $domains $clock]} {
        give_up "no register clocked by $clock"
    }
}

# Insertion and skew by domain
foreach clock [lsort [dict keys $domains]] {
    if {![dict exists $insertion_limit $clock]} {
        give_up "no limit for clock $clock"
    }
    set times [dict get $domains $clock]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "Clock %s %s %s: %d registers, insertion min %.3f mean %.3f max %s, skew %s, latest at %s" \
        $mode $corner $clock [llength $times] $low $mean \
        [judge $high [dict get $insertion_limit $clock]] [judge [expr {$high - $low}] $skew_limit] $farthest($clock)]
}

# Legs of the clk_mod budget
if {[info exists latest(clk_mod)]} {
    set controller [arrival u_occ_mod/u_mode_mux/u_cell/X clk_mod]
    puts [format "Clock %s %s clk_mod: port to controller output %s, controller output to farthest register %s" \
        $mode $corner [judge $controller $controller_limit] [judge [expr {$latest(clk_mod) - $controller}] $tree_limit]]
}

# scan_clk route to each controller
if {[info exists latest(scan_clk)]} {
    foreach controller {u_occ_mod u_occ_h} {
        set time [arrival $controller/u_test_or/u_cell/A scan_clk]
        puts "Clock $mode $corner scan_clk: port to $controller OR input [judge $time $scan_route_limit]"
    }
}

# Chain-end registers in shift mode
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
if {$mode eq "shift"} {
    set block [ord::get_db_block]
    set ends {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[string match scan_in* $name]} {
            set queue [list [$port getNet]]
            while {[llength $queue]} {
                set queue [lassign $queue net]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    # Skip antenna diodes, which the router may put on a scan_in net
                    if {[$iterm isOutputSignal] || [regexp {^sg13g2_antenna} [[$inst getMaster] getName]]} {
                        continue
                    } elseif {[is_buffer $inst]} {
                        lappend queue [[$inst findITerm X] getNet]
                    } else {
                        lappend ends [$inst getName]/CLK
                    }
                }
            }
        } elseif {[string match scan_out* $name]} {
            set net [$port getNet]
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    give_up "no driver for $name"
                }
                set inst [$driver getInst]
                if {![is_buffer $inst]} {
                    lappend ends [$inst getName]/CLK
                    break
                }
                set net [[$inst findITerm A] getNet]
            }
        }
    }
    set ends [lsort -unique $ends]
    if {[llength $ends] < 32} {
        give_up "only [llength $ends] chain-end registers found for 16 chains"
    }
    set times [lmap name $ends {arrival $name scan_clk}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
    puts [format "Clock %s %s scan_clk: %d chain-end registers, mean %.3f ns, largest distance from the mean %s" \
        $mode $corner [llength $ends] $mean [judge $spread $chain_end_limit]]
}

if {$failures} {
    puts "Clock $mode $corner: $failures of $figures figures MISS"
    exit 1
}
puts "Clock $mode $corner: all $figures figures PASS"
