# Cell count of the synthesised netlist by unit

read_db $::env(LUGWORM_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {flops logic buffers ties macros}

# Count cells by the first level of hierarchy in their names. Buffers and tie
# cells are counted apart, since the flow removes and rebuilds them.
array set count {}
array set area {}
set units {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set slash [string first / $name]
    set unit [expr {$slash < 0 ? "(top)" : [string range $name 0 [expr {$slash - 1}]]}]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
        set kind buffers
    } elseif {[regexp {^sg13g2_tie} $cell]} {
        set kind ties
    } elseif {[regexp {^sg13g2_s?df} $cell]} {
        set kind flops
    } else {
        set kind logic
    }
    if {$unit ni $units} {
        lappend units $unit
        foreach other $kinds {
            set count($unit,$other) 0
            set area($unit,$other) 0.0
        }
    }
    incr count($unit,$kind)
    set area($unit,$kind) [expr {$area($unit,$kind) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Print a line per unit and the total
proc unit_line {unit cells flops logic buffers ties macros cell_area} {
    return [format "%-22s %7d %7d %7d %7d %6d %6d %12.0f" $unit $cells $flops $logic $buffers $ties $macros $cell_area]
}

set report [open $::env(LUGWORM_REPORT_FILE) w]
set lines [list [format "%-22s %7s %7s %7s %7s %6s %6s %12s" unit cells flops logic buffers ties macros "cell um2"]]
foreach kind $kinds {
    set total($kind) 0
}
set total_area 0.0
foreach unit [lsort -dictionary $units] {
    set cells [expr {$count($unit,flops) + $count($unit,logic)}]
    set cell_area [expr {$area($unit,flops) + $area($unit,logic)}]
    lappend lines [unit_line $unit $cells $count($unit,flops) $count($unit,logic) \
        $count($unit,buffers) $count($unit,ties) $count($unit,macros) $cell_area]
    foreach kind $kinds {
        incr total($kind) $count($unit,$kind)
    }
    set total_area [expr {$total_area + $cell_area}]
}
lappend lines [unit_line total [expr {$total(flops) + $total(logic)}] $total(flops) $total(logic) \
    $total(buffers) $total(ties) $total(macros) $total_area]
lappend lines "cells = flops + logic; buffers and ties are counted apart, and cell um2 leaves them out"
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
