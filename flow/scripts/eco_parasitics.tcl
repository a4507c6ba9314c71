# Extracted parasitics at both corners

# Set the via resistance to the tech LEF's values before extraction. The
# flow's set_layer_rc leaves a tenth of them in the database.
proc set_via_resistance {} {
    set channel [open $::env(TECH_LEF)]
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
        }
    }
    close $channel
}

# Extract and write one SPEF for each corner. The rules are nominal, and
# sign-off spreads their capacitance by 12% each way. Extraction rewrites the
# wires of every net in its own order, with zero-width jogs onto off-grid
# pins, and the router cannot read such wires back. Write the routed
# database before this, never after.
proc extract_corners {stem} {
    set_via_resistance
    define_process_corner -ext_model_index 0 X
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    set scaled 1.0
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set factor [expr {$scale / $scaled}]
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        set scaled $scale
        write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    }
    puts "ECO: parasitics written to ${stem}_slow.spef and ${stem}_fast.spef"
}

proc read_corners {stem} {
    foreach corner {slow fast} {
        set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
        if {![file exists $spef] || [file size $spef] == 0} {
            error "ECO: $spef is missing or empty"
        }
        log_cmd read_spef -corner $corner $spef
    }
}
