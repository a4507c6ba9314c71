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
