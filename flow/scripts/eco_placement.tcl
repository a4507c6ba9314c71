# Placement of new cells clear of routed wires

# Collect the Metal1 and Metal2 shapes of every routed net outside a set,
# vias with a Metal2 pad included, in bins of 10 um across
set wire_bin 10000
proc wire_boxes {block skipped} {
    set boxes {}
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skipped [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ne "Metal1" && $layer ne "Metal2"} {
                    continue
                }
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
                for {set bin [expr {[$shape xMin] / $::wire_bin}]} {$bin <= [$shape xMax] / $::wire_bin} {incr bin} {
                    dict lappend boxes $bin $box
                }
            }
        }
    }
    return $boxes
}

# Return the boxes that overlap an area, each once
proc boxes_in {boxes x0 y0 x1 y1} {
    set found {}
    for {set bin [expr {$x0 / $::wire_bin}]} {$bin <= $x1 / $::wire_bin} {incr bin} {
        if {![dict exists $boxes $bin]} {
            continue
        }
        foreach box [dict get $boxes $bin] {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
                dict set found $box 1
            }
        }
    }
    return [dict keys $found]
}

# Return the cells with a routed wire over one of their pins, with the
# boxes over them
proc covered_cells {cells boxes} {
    set covered {}
    foreach inst $cells {
        set over {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
                continue
            }
            set pin [$iterm getBBox]
            lappend over {*}[boxes_in $boxes [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        }
        if {[llength $over]} {
            dict set covered $inst $over
        }
    }
    return $covered
}

# Move each new cell with a wire over a pin to a place clear of wires, by
# blocking the wires around it and legalising again. The router reaches a pin
# only through a via on a Metal2 track over it, and a wire that it does not
# route again on that track leaves a short. New cells take the place of
# fillers, and routed wires cross fillers freely.
proc place_clear_of_wires {block cells boxes {passes 4} {window 20000}} {
    set blockages {}
    for {set pass 1} {1} {incr pass} {
        set covered [covered_cells $cells $boxes]
        eco_step "placement pass $pass: [dict size $covered] of [llength $cells] new cells with a routed wire over a pin"
        if {![dict size $covered] || $pass == $passes} {
            break
        }
        set blocked {}
        dict for {inst over} $covered {
            set bbox [$inst getBBox]
            set height [expr {[$bbox yMax] - [$bbox yMin]}]
            foreach box [boxes_in $boxes [expr {[$bbox xMin] - $window}] [expr {[$bbox yMin] - 2 * $height}] \
                    [expr {[$bbox xMax] + $window}] [expr {[$bbox yMax] + 2 * $height}]] {
                dict set blocked [lrange $box 0 3] 1
            }
        }
        foreach box [dict keys $blocked] {
            lappend blockages [odb::dbBlockage_create $block {*}$box]
        }
        log_cmd detailed_placement
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    return $covered
}

# Return the nets whose wires lie over a cell or within a margin of it
proc nets_over {cells boxes margin} {
    set names {}
    foreach inst $cells {
        set bbox [$inst getBBox]
        foreach box [boxes_in $boxes [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
                [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]] {
            dict set names [lindex $box 4] 1
        }
    }
    return [dict keys $names]
}
