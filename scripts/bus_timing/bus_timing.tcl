# Modulator bus timing from the clk_mod pin

set mode $::env(BUS_TIMING_MODE)
set corner $::env(BUS_TIMING_CORNER)
set odb $::env(BUS_TIMING_ODB)
set spef $::env(BUS_TIMING_SPEF)
set out $::env(BUS_TIMING_OUT)
set min_delay $::env(BUS_TIMING_MIN)
set max_delay $::env(BUS_TIMING_MAX)
set label "Bus timing $mode $corner"

# Stop on anything that can't be timed
proc give_up {message} {
    puts "$::label: FAIL $message"
    exit 1
}

# Check the inputs
set sdc_dir flow/sdc
if {[info exists ::env(LUGWORM_SDC_DIR)]} {
    set sdc_dir $::env(LUGWORM_SDC_DIR)
}
set sdc $sdc_dir/$mode.sdc
foreach file [list $odb $spef $sdc] {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}
foreach value [list $min_delay $max_delay] {
    if {![string is double -strict $value]} {
        give_up "delay $value is not a number"
    }
}
puts "$label: [file tail $odb], [file tail $spef], input delays $min_delay min and $max_delay max after the clk_mod edge at the pin"

# Read the database and this corner's Liberty only
switch $corner {
    slow {
        set cell_suffix slow_1p08V_125C
        set sram_suffix slow_1p08V_125C
    }
    fast {
        set cell_suffix fast_1p32V_m40C
        set sram_suffix fast_1p32V_m55C
    }
    default {
        give_up "unknown corner $corner"
    }
}
read_db $odb
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend libs $lib_dir/sg13g2_sram/lib/[$master getName]_$sram_suffix.lib
        }
    }
}
foreach lib $libs {
    if {![file readable $lib]} {
        give_up "no Liberty $lib"
    }
    read_liberty $lib
}
puts "$label: [llength $libs] Liberty files read"

# Read the mode's constraints
read_sdc $sdc
set_propagated_clock [all_clocks]

# Count the bus and the reset from the clk_mod edge at the port. The SDC counts
# them from the mean register arrival, which this session does not know before
# the clocks are propagated, so its delays here have no reference pin and are
# replaced in place. The driving cell on clk_mod (0.08 ns slow, 0.03 ns fast)
# delays only the capture edge, so hold and removal come out that much
# pessimistic and setup and recovery that much optimistic.
set bus_ports [get_ports {mod_sel[*] mod_frame}]
set reset_ports [get_ports rst_mod_n]
foreach side {max min} value [list $max_delay $min_delay] {
    if {[catch {set_input_delay -clock clk_mod -$side $value [concat $bus_ports $reset_ports]} message]} {
        give_up "input delays not replaced: $message"
    }
}

# Check the input delays as the timer holds them
set written $out/${mode}_$corner.sdc
write_sdc $written
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set port_names [lmap port [concat $bus_ports $reset_ports] {get_full_name $port}]
set delays {}
foreach line [split $text "\n"] {
    if {![string match set_input_delay* $line]} {
        continue
    }
    if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> name]} {
        give_up "unparsed line in $written: $line"
    }
    if {$name ni $port_names} {
        continue
    }
    if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay \[} $line -> value clock side]} {
        give_up "unexpected input delay on $name: $line"
    }
    dict lappend delays $name "$clock $side [format %.3f $value]"
}
set expected [list "clk_mod min [format %.3f $min_delay]" "clk_mod max [format %.3f $max_delay]"]
foreach name $port_names {
    set found {}
    if {[dict exists $delays $name]} {
        set found [dict get $delays $name]
    }
    if {[lsort $found] ne [lsort $expected]} {
        give_up "$name has input delays {$found}, not {$expected}"
    }
}
puts "$label: [llength $port_names] ports delayed from the clk_mod pin, constraints in $written"

# Read the parasitics after the SDC. A load set after read_spef is timed
# wrongly until the SPEF is read again.
read_spef $spef

# Check that every driver with a load is annotated. Unused inputs and SRAM
# outputs have no wire to annotate.
proc has_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    give_up "unparsed annotation report"
}
set block [ord::get_db_block]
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
    } elseif {[$term getNet] ne "NULL" && [has_load [$term getNet]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    give_up "[llength $missing] loaded drivers without parasitics in $spef, first [lindex $missing 0]"
}
puts "$label: parasitics read, every loaded driver annotated ($unannotated drivers without a load)"

# Find the timing endpoints reached from some ports. Loads of cells with no
# timing arc at all, such as antenna diodes, are kept apart.
set all_endpoints {}
foreach pin [sta::endpoints] {
    dict set all_endpoints [get_full_name $pin] 1
}
proc reached {ports} {
    set timed {}
    set untimed {}
    foreach pin [get_fanout -from $ports -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {![dict exists $::all_endpoints $name]} {
            continue
        }
        set cell NULL
        if {![$pin is_top_level_port]} {
            set cell [[$pin instance] liberty_cell]
        }
        if {$cell ne "NULL" && ![llength [$cell timing_arc_sets]]} {
            dict set untimed $name 1
        } else {
            dict set timed $name 1
        }
    }
    return [list [dict keys $timed] [dict keys $untimed]]
}

# Time one group of ports and print its worst slacks
set problems {}
set checked 0
set table [open $out/${mode}_${corner}_endpoints.txt w]
puts $table [format "%-8s %-9s %-9s %10s  %s" group check clock slack_ns endpoint]
proc time_group {group ports required} {
    lassign [reached $ports] endpoints untimed
    set ends [find_timing_paths -from $ports -path_delay min_max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst {}
    set counts {}
    set late {}
    set early {}
    set bounded {}
    set violations 0
    foreach end $ends {
        set name [get_full_name [$end pin]]
        set check [$end check_role]
        set slack [sta::time_sta_ui [$end slack]]
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        if {[$end is_unconstrained] || $check ni {setup hold recovery removal}} {
            give_up "$group: unexpected path end at $name ($check)"
        }
        puts $::table [format "%-8s %-9s %-9s %10.3f  %s" $group $check $clock $slack $name]

        # Sort by side and keep the worst of each check
        if {[$end min_max] eq "max"} {
            dict set late $name 1
        } else {
            dict set early $name 1
        }
        if {[$end is_path_delay]} {
            dict set bounded $name $clock
        }
        if {$slack < 0} {
            incr violations
        }
        dict incr counts $check
        if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack $name $clock]
        }
    }

    # Every endpoint needs a late check. An early check may be missing only
    # where the SDC bounds a crossing by set_max_delay and drops its hold.
    set unconstrained {}
    set dropped {}
    foreach name $endpoints {
        if {![dict exists $late $name]} {
            lappend unconstrained $name
        } elseif {![dict exists $early $name]} {
            if {[dict exists $bounded $name]} {
                dict lappend dropped [dict get $bounded $name] $name
            } else {
                lappend unconstrained $name
            }
        }
    }
    set listed {}
    foreach name $endpoints {
        dict set listed $name 1
    }
    foreach name [dict keys [dict merge $late $early]] {
        if {![dict exists $listed $name]} {
            give_up "$group: path end $name is not among the endpoints reached"
        }
    }

    puts "$::label: $group: [llength $endpoints] endpoints reached, [llength $untimed] loads without timing arcs left out"
    foreach check {setup hold recovery removal} {
        if {[dict exists $worst $check]} {
            lassign [dict get $worst $check] slack name clock
            puts [format "%s: %s: worst %s slack %.3f ns at %s (%s), %d endpoints" \
                $::label $group $check $slack $name $clock [dict get $counts $check]]
        } elseif {$check in $required} {
            lappend ::problems "$group has no $check check"
        }
    }
    dict for {clock names} $dropped {
        puts "$::label: $group: [llength $names] endpoints on $clock bounded by set_max_delay, no hold or removal check"
    }
    foreach name [lrange $unconstrained 0 9] {
        puts "$::label: $group: unconstrained endpoint $name"
    }
    if {[llength $unconstrained]} {
        lappend ::problems "$group has [llength $unconstrained] unconstrained endpoints"
    }
    if {$violations} {
        lappend ::problems "$group has $violations negative slacks"
    }
    if {![llength $endpoints]} {
        lappend ::problems "$group reaches no endpoint"
    }
    incr ::checked [llength $endpoints]
}

time_group bus $bus_ports {setup hold}
time_group reset $reset_ports {recovery removal}
close $table

# Write the worst paths in full
set report $out/${mode}_$corner.rpt
file delete $report
foreach ports [list $bus_ports $reset_ports] {
    foreach side {max min} {
        report_checks -from $ports -path_delay $side -format full_clock_expanded -fields {slew cap fanout} >> $report
    }
}

if {!$checked} {
    give_up "no endpoint checked"
}
if {[llength $problems]} {
    puts "$label: FAIL [join $problems {, }] ($checked endpoints, paths in $report)"
    exit 1
}
puts "$label: PASS $checked endpoints"
