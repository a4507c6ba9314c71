# Core outline from the synthesised netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
        set buffer_area [expr {$buffer_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core at the starting utilization and aspect ratio. Synthesis
# buffers are left out because the floorplan step removes them.
set utilization $::env(LUGWORM_UTILIZATION)
set aspect $::env(LUGWORM_ASPECT)
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]

# Leave one row and ten sites between die and core for the pins
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

puts [format "Outline: standard cells %.0f um2 (synthesis buffers %.0f um2 left out), macros %.0f um2" \
    $cell_area $buffer_area $macro_area]
puts [format "Outline: core %.2f x %.2f um = %.0f um2 at %.0f%% utilization, ratio %.2f:1" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {$core_width / $core_height}]]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_x1 $core_y1]
puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
