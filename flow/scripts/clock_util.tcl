# Database helpers shared by the clock structure scripts

proc lw_um_of {dbu} {
    return [expr {$dbu / double($::lw_dbu)}]
}

proc lw_dbu_of {um} {
    return [expr {round($um * $::lw_dbu)}]
}

proc lw_place {inst x y} {
    $inst setLocation [lw_dbu_of $x] [lw_dbu_of $y]
    $inst setPlacementStatus PLACED
}

# Flip-flops and latches of the kit
proc lw_is_register {inst} {
    return [regexp {^sg13g2_(s?df|s?dl)} [[$inst getMaster] getName]]
}

proc lw_is_clock_gate {inst} {
    return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

proc lw_net {name} {
    if {[$::lw_block findNet $name] ne "NULL"} {
        utl::error FLW 930 "Clock structure: net $name exists already"
    }
    set net [odb::dbNet_create $::lw_block $name]
    $net setSigType CLOCK
    return $net
}

# A buffer from in_net to out_net at x y (um)
proc lw_buffer {master_name name x y in_net out_net} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 931 "Clock structure: no cell $master_name"
    }
    set inst [odb::dbInst_create $::lw_block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 932 "Clock structure: instance $name exists already"
    }
    lw_place $inst $x $y
    $inst setSourceType TIMING
    [$inst findITerm A] connect $in_net
    [$inst findITerm X] connect $out_net
    return $inst
}

# Put a new buffer ahead of some loads of one net
proc lw_buffer_loads {master_name name x y loads} {
    set net [[lindex $loads 0] getNet]
    set out [lw_net ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    return [lw_buffer $master_name $name $x $y $net $out]
}

# Centre of a pin's shapes (um)
proc lw_iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [lw_um_of [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [lw_um_of [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc lw_bterm_xy {bterm} {
    set box [$bterm getBBox]
    return [list [lw_um_of [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [lw_um_of [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc lw_iterm_names {iterms} {
    return [lmap iterm $iterms {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc lw_find_iterm {name} {
    set slash [string last / $name]
    set inst [$::lw_block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 933 "Clock structure: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        utl::error FLW 934 "Clock structure: no pin $name"
    }
    return $iterm
}

# Latest rising arrival of each propagated clock at a pin, as {clock ns}
proc lw_clock_arrivals {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        utl::error FLW 935 "Clock structure: no pin $pin_name"
    }
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
            continue
        }
        set time [expr {[$path arrival] * 1e9}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

# Clock sinks below a net, through buffers and inverters: {leaf_nets sink_iterms}
proc lw_tree_below {net} {
    set leaf_nets {}
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set sink_count 0
        set branch 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                # Dummy loads of the tree builder drive nothing
                set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
                incr branch
            } else {
                lappend sinks $iterm
                incr sink_count
            }
        }
        if {$sink_count && !$branch} {
            lappend leaf_nets $current
        }
    }
    return [list $leaf_nets $sinks]
}
