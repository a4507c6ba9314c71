# Gated register groups kept at their root, after global placement

# Each clock gate stands at the root of its group and its leaf tree spans the
# group, so every group must lie within two eighths of the band
# (specification, Clock gating). Global placement spreads a group after its
# loads: on route-5 a delay-line macro's read data register spread over
# 1,140 um. Here each group is drawn into a window before legalisation. A
# group whose registers all take their data from one macro goes into that
# macro's width and a strip along its pins. Any other group goes into a
# window of two eighths less a margin for legalisation, centred on the
# median of its registers along x. Only registers outside the window move,
# to its nearer edge. clock_trunk.tcl checks the span again before the tree
# is built.

source $::env(LUGWORM_SCRIPTS)/clock_util.tcl

set block [ord::get_db_block]
set ::lw_block $block
set ::lw_dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [lw_um_of [$core xMin]]
set core_x1 [lw_um_of [$core xMax]]
set eighth [expr {($core_x1 - $core_x0) / 8.0}]
set core_y0 [lw_um_of [$core yMin]]
set core_y1 [lw_um_of [$core yMax]]
set margin 40.0
set window [expr {2 * $eighth - $margin}]
set pin_strip_gap 12.0
set pin_strip 60.0

# The macro that drives a register's data pin, through the buffers that
# timing-driven placement may have added, or NULL
proc data_macro {inst} {
    set iterm [$inst findITerm D]
    for {set level 0} {$level < 6} {incr level} {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return NULL
        }
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[[$driver getMaster] isBlock]} {
            return $driver
        }
        if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            return NULL
        }
        set iterm [$driver findITerm A]
    }
    return NULL
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set gate_count 0
set moved_total 0
foreach gate [$block getInsts] {
    if {![lw_is_clock_gate $gate] || [string match u_occ_* [$gate getName]]} {
        continue
    }
    incr gate_count
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 940 "Gate groups: clock gate [$gate getName] drives no net"
    }

    # The registers below the gate and their macro, if one feeds them all
    set registers {}
    set xs {}
    set macros {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![lw_is_register $inst]} {
            continue
        }
        lappend registers $inst
        set box [$inst getBBox]
        lappend xs [lw_um_of [expr {([$box xMin] + [$box xMax]) / 2}]]
        set macro [data_macro $inst]
        lappend macros [expr {$macro eq "NULL" ? "NULL" : [$macro getName]}]
    }
    if {![llength $registers]} {
        utl::error FLW 941 "Gate groups: no register below clock gate [$gate getName]"
    }
    set span_before [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]

    set macro_names [lsort -unique $macros]
    set macro_name [lindex $macro_names 0]
    if {[llength $macro_names] == 1 && $macro_name ne "NULL"} {
        set box [[$block findInst $macro_name] getBBox]
        set lo [lw_um_of [$box xMin]]
        set hi [lw_um_of [$box xMax]]
        set anchor "macro $macro_name"

        # Keep the registers in a strip along the macro's pin edge, which
        # faces the band
        if {[lw_um_of [$box yMin]] - $core_y0 < $core_y1 - [lw_um_of [$box yMax]]} {
            set y_lo [expr {[lw_um_of [$box yMax]] + $pin_strip_gap}]
            set y_hi [expr {$y_lo + $pin_strip}]
        } else {
            set y_hi [expr {[lw_um_of [$box yMin]] - $pin_strip_gap}]
            set y_lo [expr {$y_hi - $pin_strip}]
        }
    } else {
        set centre [median $xs]
        set lo [expr {max($core_x0, $centre - $window / 2)}]
        set hi [expr {min($core_x1, $lo + $window)}]
        set lo [expr {$hi - $window}]
        set anchor [format "median %.1f um" $centre]
        set y_lo $core_y0
        set y_hi $core_y1
    }

    # Move each register outside the window to the window's nearer edge
    set moved 0
    set new_xs {}
    foreach inst $registers x $xs {
        set box [$inst getBBox]
        set half [lw_um_of [expr {([$box xMax] - [$box xMin]) / 2}]]
        set new_x [expr {min(max($x, $lo + $half), $hi - $half)}]
        set y [lw_um_of [$box yMin]]
        set new_y [expr {min(max($y, $y_lo), $y_hi - [lw_um_of [$box getDY]])}]
        lappend new_xs $new_x
        if {abs($new_x - $x) > 0.01 || abs($new_y - $y) > 0.01} {
            $inst setLocation [lw_dbu_of [expr {$new_x - $half}]] [lw_dbu_of $new_y]
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    incr moved_total $moved
    set span_after [expr {[tcl::mathfunc::max {*}$new_xs] - [tcl::mathfunc::min {*}$new_xs]}]
    utl::info FLW 942 [format "Gate groups: %s, %d registers, span %.0f um, window %.0f to %.0f um (%s), %d moved, span %.0f um" \
        [$gate getName] [llength $registers] $span_before $lo $hi $anchor $moved $span_after]
}
if {!$gate_count} {
    utl::error FLW 943 "Gate groups: no clock gate found"
}
utl::info FLW 944 "Gate groups: $gate_count gates, $moved_total registers moved into their windows"
