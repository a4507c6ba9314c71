# Balanced buffer tree for rst_mod_n
#
# rst_mod_n is released on a clk_mod edge and timed at its 8,500 register
# reset pins twice: recovery from the mean clock arrival (the specification's
# budget) and removal from the clk_mod pin (flow/sdc/tree.sdc, and
# scripts/bus_timing on the routed design). Both leave a window of about
# 1.9 ns for the reset tree's delay at the slow corner. The tree that placement
# builds by repair is unbalanced: on route-3 its branches arrived 0.45 to 2.1 ns
# after the port buffer, 4 to 14 stages deep, so the delay that hold repair put
# at its root for the early branches pushed the late ones 0.36 ns past recovery.
#
# This script takes that tree apart and builds one in which every sink is the
# same number of stages from the root: the sinks are split by recursive
# bisection along the longer side of their bounding box into equal groups,
# level by level, and each group's buffer stands at the centre of its sinks.
# Hold repair then adds the common delay at the root.

proc lw_rt_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {x y item} into n groups of nearly equal size
proc lw_rt_split {points n} {
    if {$n <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set n1 [expr {$n / 2}]
    set cut [expr {round([llength $sorted] * double($n1) / $n)}]
    return [concat [lw_rt_split [lrange $sorted 0 [expr {$cut - 1}]] $n1] \
                   [lw_rt_split [lrange $sorted $cut end] [expr {$n - $n1}]]]
}

proc lw_rt_centre {points} {
    set sx 0
    set sy 0
    foreach p $points {
        incr sx [lindex $p 0]
        incr sy [lindex $p 1]
    }
    set count [llength $points]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Build the levels below one driver net: returns the number of buffers
proc lw_rt_build {net points branching masters depth} {
    set placed 0
    set groups [lw_rt_split $points [lindex $branching $depth]]
    set master [[ord::get_db] findMaster [lindex $masters $depth]]
    foreach group $groups {
        if {![llength $group]} {
            continue
        }
        set name lw_rst_mod_${depth}_$::lw_rt_count
        incr ::lw_rt_count
        set inst [odb::dbInst_create $::lw_block $master $name]
        if {$inst eq "NULL"} {
            utl::error FLW 960 "Reset tree: instance $name exists already"
        }
        set out [odb::dbNet_create $::lw_block ${name}_net]
        if {$out eq "NULL"} {
            utl::error FLW 961 "Reset tree: net ${name}_net exists already"
        }
        lassign [lw_rt_centre $group] x y
        set w [[$inst getMaster] getWidth]
        $inst setLocation [expr {$x - $w / 2}] $y
        $inst setPlacementStatus PLACED
        $inst setSourceType TIMING
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        incr placed
        if {$depth + 1 < [llength $branching]} {
            incr placed [lw_rt_build $out $group $branching $masters [expr {$depth + 1}]]
        } else {
            foreach p $group {
                [lindex $p 2] connect $out
            }
        }
    }
    return $placed
}

proc lw_reset_tree {port} {
    set block $::lw_block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 962 "Reset tree: no port $port"
    }
    set port_net [$bterm getNet]

    # The port buffer stays and becomes the root
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        utl::error FLW 963 "Reset tree: $port does not drive one port buffer"
    }
    set root [[lindex $loads 0] getInst]
    set root_net [[$root findITerm X] getNet]

    # Collect the old tree's buffers and its sinks
    set buffers {}
    set sinks {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    if {[llength $sinks] < 64} {
        utl::error FLW 964 "Reset tree: only [llength $sinks] sinks below $port"
    }

    # Take the old tree apart
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach inst $buffers {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }

    # Branching per level: two halves, three parts of each, then sixes until a
    # leaf drives at most eight sinks
    set branching {2 3}
    set masters {sg13g2_buf_16 sg13g2_buf_16}
    set product 6
    while {[llength $sinks] > 8 * $product} {
        lappend branching 6
        set product [expr {$product * 6}]
    }
    for {set level 2} {$level < [llength $branching]} {incr level} {
        lappend masters [expr {$level + 1 < [llength $branching] ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    }
    $root swapMaster [[ord::get_db] findMaster sg13g2_buf_16]

    set ::lw_rt_sinks $sinks
    set points [lmap iterm $sinks {concat [lw_rt_xy $iterm] [list $iterm]}]
    set ::lw_rt_count 0
    set placed [lw_rt_build $root_net $points $branching $masters 0]
    utl::info FLW 965 "Reset tree: $port, [llength $buffers] buffers removed, $placed placed in\
        [llength $branching] levels (branching $branching) for [llength $sinks] sinks"
}

# Spread of the reset's rising arrival at the sinks of the last built tree,
# with the timing loaded
proc lw_reset_tree_report {port} {
    set arrivals {}
    foreach iterm $::lw_rt_sinks {
        set name [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 966 "Reset tree: no pin $name"
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    utl::info FLW 967 [format "Reset tree: %s arrives at its %d sinks from %.3f to %.3f ns, median %.3f" \
        $port $count [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 2}]]]
}
