# Abstract and netlist views

read_db $::env(LUGWORM_VIEWS_ODB)

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(LUGWORM_VIEWS_LEF)
puts "Views: abstract written"

# Collect masters without a signal pin (fill, decap, tap)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}
puts "Views: left out of the netlist: [lsort $physical_only]"

# Write the netlist. Antenna diodes stay in it, because the SPEF names their pins.
write_verilog -remove_cells $physical_only $::env(LUGWORM_VIEWS_VERILOG)
puts "Views: netlist written"

# Collect the signal pins by the die edge they sit on
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges {south {} north {} west {} east {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "Views: [$bterm getName] is not exactly one placed pin shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMin] == [$die yMin]} {
        set edge south
        set key $x
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set key $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set key $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set key $y
    } else {
        error "Views: [$bterm getName] is not on the die boundary"
    }
    set row [list $key [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
    dict lappend edges $edge $row
}

# Write the pin order: south and north west to east, west and east south to north
set channel [open $::env(LUGWORM_VIEWS_PINS) w]
puts $channel "edge,position,pin,direction,layer,x_um,y_um"
dict for {edge rows} $edges {
    set position 0
    foreach row [lsort -real -index 0 $rows] {
        lassign $row key name direction layer x y
        puts $channel [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr position] $name $direction $layer $x $y]
    }
    puts "Views: [llength $rows] pins on the $edge edge"
}
close $channel
puts "Views: pin order written"
