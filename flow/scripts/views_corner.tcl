# Parasitics and timing model of one corner

set corner $::env(LUGWORM_CORNER)
if {![llength $::env(LUGWORM_LIBS)]} {
    error "Views: no Liberty files for corner $corner"
}

# Load this corner's cells only
foreach lib $::env(LUGWORM_LIBS) {
    read_liberty $lib
}
read_db $::env(LUGWORM_VIEWS_ODB)
puts "Views: $corner: [llength $::env(LUGWORM_LIBS)] Liberty files and the database read"

# Extract the routed layout
set spef $::env(LUGWORM_SPEF)
if {$::env(LUGWORM_PARASITICS) eq "extract"} {
    # Set the via resistance to the tech LEF's values before extraction. The
    # flow's set_layer_rc leaves a tenth of them in the database, and the RCX
    # rules carry none.
    set channel [open $::env(LUGWORM_TECH_LEF)]
    set layer ""
    set cut 0
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^LAYER\s+(\w+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^END\s+(\w+)} $line]} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            puts "Views: $corner: $layer $ohms ohm per cut"
        }
    }
    close $channel

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(LUGWORM_RCX_RULES)

    # Scale the capacitance to the corner. The rules hold a nominal model
    # only, so slow and fast are the one extraction with ground and coupling
    # capacitance scaled by LUGWORM_RC_SCALE, and resistance left nominal.
    adjust_rc -res_factor 1.0 -cc_factor $::env(LUGWORM_RC_SCALE) -gndc_factor $::env(LUGWORM_RC_SCALE)
    write_spef $spef
} elseif {$::env(LUGWORM_PARASITICS) eq "estimate"} {
    # Estimate from placement, for a database that has no routing yet
    source $::env(LUGWORM_PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
} else {
    error "Views: LUGWORM_PARASITICS is $::env(LUGWORM_PARASITICS), not extract or estimate"
}
if {![file exists $spef] || [file size $spef] == 0} {
    error "Views: $corner: no parasitics written to $spef"
}
puts "Views: $corner: parasitics written"

# Read the parasitics back and check that every driver with a load is
# annotated. Unused SRAM outputs and unused inputs have no wire to annotate.
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set term [$block findBTerm [string map {\\ ""} $name]]
    if {$term eq "NULL"} {
        set term [$block findITerm $name]
    }
    if {$term eq "NULL"} {
        lappend missing $name
        continue
    }
    set loads 0
    set net [$term getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
    }
    if {$loads} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
if {[llength $missing]} {
    puts [join [lrange $missing 0 19] "\n"]
    error "Views: $corner: $spef leaves [llength $missing] loaded drivers unannotated"
}
puts "Views: $corner: parasitics read, every loaded driver annotated ($unloaded drivers without a load)"

# Read the model's constraints with the tree built, so that the port budgets
# count from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(LUGWORM_SDC)
set_propagated_clock [all_clocks]
puts "Views: $corner: [file tail $::env(LUGWORM_SDC)] read, clocks propagated"

# Check that no clock port has a driver. A driving cell gives the port a
# slew, and write_timing_model would add its delay to every clocked arc.
foreach name {clk_mod hclk scan_clk} {
    set slew [get_property [get_ports $name] slew_max]
    if {![string is double -strict $slew]} {
        error "Views: $corner: no slew found at $name"
    }
    if {$slew > 0.0} {
        error "Views: $corner: $name has a driver ($slew ns slew at the port), so every arc from it would carry the driver's delay"
    }
}
puts "Views: $corner: clk_mod, hclk and scan_clk have no driver"

# Report the block's own worst slack
puts "Views: $corner: worst setup slack [format %.3f [worst_slack -max]] ns"
puts "Views: $corner: worst hold slack [format %.3f [worst_slack -min]] ns"

# Write the model
write_timing_model -library_name lugworm_dec_$corner -cell_name lugworm_dec $::env(LUGWORM_LIBERTY)
puts "Views: $corner: timing model written"
