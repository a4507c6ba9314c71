# Macro and supply check of a placed database

source $::env(LUGWORM_SCRIPTS)/load_placed.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

# Macros fixed, inside the core, on the manufacturing grid and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend problems "overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[llength $problems]} {
        puts "FAIL macro $name: [join $problems {, }]"
        incr failures
    } else {
        puts "Layout: macro $name legal"
    }
}

# Every supply pin on a supply net
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_pins < 20} {
                puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    puts "FAIL $open_pins supply pins unconnected"
    incr failures
}
puts "Layout: supply pins checked"

# Every supply net in one piece and reaching each placed instance. Before
# legalisation the cells lie off their rows, so they are lifted (in this
# session only) and the grid is judged with the macros alone.
if {$::env(LUGWORM_GRID_CHECK) eq "macros"} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus UNPLACED
        }
    }
}
foreach net {VDD VSS} {
    sta::redirect_string_begin
    set status [catch {check_power_grid -net $net -error_file $::env(LUGWORM_CHECK_DIR)/$net.grid.rpt} message]
    set log [sta::redirect_string_end]
    if {$status || [regexp {WARNING|ERROR} $log]} {
        puts "FAIL grid $net: $message"
        foreach line [split $log "\n"] {
            if {[regexp {WARNING|ERROR} $line]} {
                puts "FAIL grid $net: $line"
            }
        }
        incr failures
    } else {
        puts "Layout: grid $net connected ($::env(LUGWORM_GRID_CHECK))"
    }
}

if {$failures} {
    puts "Layout: FAILED ($failures)"
    exit 1
}
puts "Layout: clean"
