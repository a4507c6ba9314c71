# Endpoints under each timing exception

set mode $::env(EXCEPTION_MODE)
set odb $::env(EXCEPTION_ODB)
set spef $::env(EXCEPTION_SPEF)
set out $::env(EXCEPTION_OUT)
set label "exception_table $mode"

proc give_up {message} {
    puts "$::label: FAIL $message"
    exit 1
}

proc say {message} {
    puts "$::label: $message"
    flush stdout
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

# Read the slow corner's Liberty, the database and the parasitics
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach name {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
foreach lib $libs {
    if {![file readable $lib]} {
        give_up "no Liberty $lib"
    }
    read_liberty $lib
}
read_db $odb
read_spef $spef
say "[file tail $odb] and [file tail $spef] read"

# Read the mode's constraints as sign-off does, after the tree
# The SDC asks for the mean clock arrival, which needs the tree and the
# parasitics, so the SPEF is read first and again afterwards to reach the
# loads that the SDC set.
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    give_up "$sdc not read: $message"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
say "$sdc read, clocks [lmap clock [all_clocks] {get_name $clock}]"

# Find every exception and constant in the SDC files by line
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set refused_commands {set_clock_groups set_disable_timing unset_path_exceptions}
set constant_commands {set_case_analysis set_logic_zero set_logic_one set_logic_dc}
set sites {}
proc scan_file {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set depth 0
    set text ""
    set first 0
    set number 0
    foreach line $lines {
        incr number
        if {$text eq ""} {
            set first $number
        }
        append text [string trimright $line "\\"] " "
        if {[string index $line end] eq "\\"} {
            continue
        }
        set command [string trim $text]
        set text ""
        set word [lindex [split $command] 0]
        if {$depth == 0 && $word eq "source"} {
            set target [uplevel #0 [list subst [lindex [split $command] end]]]
            if {[file extension $target] eq ".sdc"} {
                scan_file $target
            }
        } elseif {$word in [concat $::path_commands $::refused_commands $::constant_commands]} {
            if {$depth != 0} {
                give_up "$file:$first: $word inside a block, which this script can't place"
            }
            if {$word in $::refused_commands} {
                give_up "$file:$first: $word is not handled here"
            }
            lappend ::sites [list $file:$first $word $command]
        }
        incr depth [expr {[regexp -all "\{" $command] - [regexp -all "\}" $command]}]
    }
}
scan_file $sdc
set exceptions [lmap site $sites {
    if {[lindex $site 1] ni $path_commands} continue
    set site
}]
say "[llength $exceptions] path exceptions and [expr {[llength $sites] - [llength $exceptions]}] constants found in the SDC files"

# Check the count against the exceptions the timer holds
proc held_exceptions {} {
    set file [file join $::out $::mode.written.sdc]
    write_sdc -no_timestamp $file
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set counts {}
    foreach line [split $text "\n"] {
        set word [lindex [split $line] 0]
        if {$word in $::path_commands} {
            dict incr counts $word
        }
    }
    return $counts
}
set held [held_exceptions]
set held_total [tcl::mathop::+ 0 {*}[dict values $held]]
if {$held_total != [llength $exceptions]} {
    give_up "the timer holds $held_total exceptions ($held), the SDC files show [llength $exceptions]"
}

# Evaluate each exception's objects
proc words {args} {
    return $args
}
set parsed {}
foreach site $exceptions {
    lassign $site place command text
    set rest [string range [string trim $text] [string length $command] end]
    if {[catch {uplevel #0 "words $rest"} arguments]} {
        give_up "$place: arguments not evaluated: $arguments"
    }
    set entry [dict create place $place command $command text $text from {} to {} flags {} value {}]
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -- $word {
            -from - -to {
                dict set entry [string range $word 1 end] [lindex $arguments [incr at]]
            }
            -comment {
                incr at
            }
            -setup - -hold - -ignore_clock_latency - -start - -end {
                dict lappend entry flags $word
            }
            default {
                if {[string match -* $word]} {
                    give_up "$place: option $word is not handled here"
                }
                dict set entry value $word
            }
        }
    }

    # Split the objects into clocks, ports and pins, and instances
    foreach end {from to} {
        sta::parse_clk_inst_port_pin_arg [dict get $entry $end] clocks instances pins
        dict set entry ${end}_clocks [lmap clock $clocks {get_name $clock}]
        dict set entry ${end}_pins [lmap pin $pins {get_full_name $pin}]
        dict set entry ${end}_instances [lmap instance $instances {get_full_name $instance}]
    }

    # Sides it acts on
    set flags [dict get $entry flags]
    switch $command {
        set_max_delay { set sides max }
        set_min_delay { set sides min }
        set_multicycle_path { set sides [expr {"-hold" in $flags ? "min" : "max"}] }
        set_false_path {
            set sides {max min}
            if {"-setup" in $flags && "-hold" ni $flags} { set sides max }
            if {"-hold" in $flags && "-setup" ni $flags} { set sides min }
        }
    }
    dict set entry sides $sides
    lappend parsed $entry
}

# Rank as the timer does: false paths over delay bounds over multicycles,
# then pins before through points before clocks, -from before -to
proc rank {entry} {
    set kind [dict get {set_false_path 3 set_max_delay 2 set_min_delay 2 set_multicycle_path 1} [dict get $entry command]]
    set detail 0
    if {[llength [dict get $entry from_pins]] || [llength [dict get $entry from_instances]]} { incr detail 64 }
    if {[llength [dict get $entry to_pins]] || [llength [dict get $entry to_instances]]} { incr detail 16 }
    if {[llength [dict get $entry from_clocks]]} { incr detail 8 }
    if {[llength [dict get $entry to_clocks]]} { incr detail 4 }
    return [expr {$kind * 1000 + $detail}]
}

# Match a path against an exception's -from and -to
proc matches {entry start launch end capture} {
    foreach side {from to} pin [list $start $end] clock [list $launch $capture] {
        if {![llength [dict get $entry $side]]} continue
        set instance [file dirname $pin]
        if {$clock ni [dict get $entry ${side}_clocks] && $pin ni [dict get $entry ${side}_pins]
            && $instance ni [dict get $entry ${side}_instances]} {
            return 0
        }
    }
    return 1
}

# Map each register clock pin to its functional clock
# Follow buffers, gates and the controllers' OR and mux from each clock
# port. scan_clk is left out, since it reaches every register.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}
set domain_of {}
foreach clock_port {clk_mod hclk} {
    set waiting [[[sta::top_instance] find_pin $clock_port] vertices]
    array unset seen
    while {[llength $waiting]} {
        set waiting [lassign $waiting vertex]
        if {[info exists seen($vertex)]} continue
        set seen($vertex) 1
        set name [get_full_name [$vertex pin]]
        if {[dict exists $clock_pins $name]} {
            dict lappend domain_of $name $clock_port
            continue
        }
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {wire combinational}} {
                lappend waiting [$edge to]
            }
        }
        $edges finish
    }
}
say "[dict size $domain_of] of [dict size $clock_pins] register clock pins traced to clk_mod or hclk"

# Name an endpoint's kind and domain
proc kind_of {pin} {
    if {[$pin is_top_level_port]} {
        return [list port -]
    }
    set name [get_full_name $pin]
    set port [lindex [split $name /] end]
    set base [string range $name 0 end-[expr {[string length $port] + 1}]]
    set domains {}
    foreach clock_pin [list $base/CLK $base/GATE $base/[string index $port 0]_CLK] {
        if {[dict exists $::domain_of $clock_pin]} {
            set domains [dict get $::domain_of $clock_pin]
            break
        }
    }
    set domain [expr {[llength $domains] == 1 ? $domains : "?"}]
    if {[string match RM_IHPSG13_* [get_name [[$pin instance] liberty_cell]]]} {
        return [list "SRAM $port" $domain]
    }
    return [list $port $domain]
}

# Start points: registers by the clocks that reach them, and each input bus
set reached {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict lappend reached $pin [get_name $clock]
    }
}
set groups {}
dict for {pin clocks} $reached {
    dict lappend groups "registers on [join $clocks +]" $pin
}
set sources {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend sources [get_full_name $source]
    }
}
set buses {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $sources} continue
    dict lappend buses [regsub {\[\d+\]$} [get_full_name $port] {}] $port
}
dict for {bus ports} $buses {
    dict set groups $bus $ports
}

# Check that no exception names part of a bus
foreach entry $parsed {
    dict for {bus ports} $buses {
        set named [lmap port $ports { expr {[get_full_name $port] in [dict get $entry from_pins]} }]
        if {1 in $named && 0 in $named} {
            give_up "[dict get $entry place] names part of $bus, which this script can't split"
        }
    }
}
say "[dict size $groups] start groups: [dict keys $groups]"

# Collect the worst path to each endpoint from each group
# One path per endpoint and group is enough because every path of a group
# starts at the same kind of point with one launch clock, so the same
# exception wins on each of them.
proc collect {phase} {
    set rows {}
    set count 0
    dict for {group pins} $::groups {
        foreach side {max min} {
            set ends [find_timing_paths -path_delay $side -from $pins -group_path_count 100000000 -endpoint_path_count 1]
            foreach path_end $ends {
                set launch [get_property $path_end startpoint_clock]
                set capture [$path_end target_clk]
                set start [get_full_name [get_property $path_end startpoint]]
                set end [get_full_name [$path_end pin]]
                lassign [kind_of [$path_end pin]] kind domain
                set launch [expr {$launch eq "NULL" ? "-" : [get_name $launch]}]
                set capture [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]
                set bound [expr {[$path_end is_path_delay] ? [format %.3f [expr {([$path_end data_required_time] + ($side eq "max" ? 1 : -1) * [$path_end margin]) * 1e9}]] : "-"}]
                if {[string match "registers on *" $group]} {
                    dict set ::launches $group $launch 1
                }
                dict set rows [list $group $side $launch $end $capture] [list $start [$path_end check_role] [format %.3f [expr {[$path_end slack] * 1e9}]] $bound $kind $domain]
                incr count
            }
        }
    }
    say "$phase: $count path ends"
    dict for {group clocks} $::launches {
        if {[dict size $clocks] > 1} {
            say "$phase: $group launch [join [dict keys $clocks] { and }], and to one endpoint only the worst of them is seen"
        }
    }
    return $rows
}
set launches {}
set timed [collect "as constrained"]

# Lift the false paths and multicycles, so that every path that an
# exception matches is timed by the delay bounds alone
set lifted 0
foreach entry $parsed {
    if {[dict get $entry command] ni {set_false_path set_multicycle_path}} continue
    set arguments {}
    foreach flag {-setup -hold} {
        if {$flag in [dict get $entry flags]} {
            lappend arguments $flag
        }
    }
    foreach end {from to} {
        if {[llength [dict get $entry $end]]} {
            lappend arguments -$end [dict get $entry $end]
        }
    }
    unset_path_exceptions {*}$arguments
    incr lifted
}
set held [held_exceptions]
foreach command {set_false_path set_multicycle_path} {
    if {[dict exists $held $command]} {
        give_up "[dict get $held $command] $command left after lifting them"
    }
}
set bounds [llength [lmap entry $parsed { if {[dict get $entry command] ni {set_max_delay set_min_delay}} continue; set entry }]]
set held_bounds [expr {[dict exists $held set_max_delay] ? [dict get $held set_max_delay] : 0}]
incr held_bounds [expr {[dict exists $held set_min_delay] ? [dict get $held set_min_delay] : 0}]
if {$held_bounds != $bounds} {
    give_up "lifting the false paths also removed delay bounds ($held_bounds of $bounds left)"
}
say "$lifted false paths and multicycles lifted"
set matched [collect "bounds only"]

# Give each path to the exception that wins it, and check that against the
# first timing: a false path's paths are gone there, a bound's paths carry
# its value, and a path with no exception is clocked
set order {}
for {set at 0} {$at < [llength $parsed]} {incr at} {
    lappend order [list [rank [lindex $parsed $at]] $at]
}
set order [lmap pair [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $order]] {lindex $pair 1}]
set problems 0
set details [open [file join $out $mode.paths.tsv] w]
puts $details [join {mode place exception side group launch capture start end kind domain check slack_ns} \t]
array unset covered
array unset governed
dict for {key row} $matched {
    lassign $key group side launch end capture
    lassign $row start check slack bound kind domain
    set winner ""
    foreach at $order {
        set entry [lindex $parsed $at]
        if {[matches $entry $start $launch $end $capture]} {
            dict set covered($at) $end 1
            if {$winner eq "" && $side in [dict get $entry sides]} {
                set winner $at
            }
        }
    }
    set before [expr {[dict exists $timed $key] ? [dict get $timed $key] : ""}]
    if {$winner eq ""} {
        set expected clocked
    } else {
        set entry [lindex $parsed $winner]
        set expected [expr {[dict get $entry command] eq "set_false_path" ? "cut" : "bounded"}]
        set source [expr {[string match "registers on *" $group] ? "$launch registers" : $group}]
        dict lappend governed($winner) $side [list $source $kind $domain $end]
        puts $details [join [list $mode [file tail [dict get $entry place]] [dict get $entry command] $side $group $launch $capture $start $end $kind $domain $check $slack] \t]
    }
    set found [expr {$before eq "" ? "cut" : ([lindex $before 3] eq "-" ? "clocked" : "bounded")}]
    if {$found ne $expected || ($expected eq "bounded" && [lindex $before 3] != [dict get $entry value])} {
        incr problems
        if {$problems <= 10} {
            say "mismatch: $side path $group to $end ($launch to $capture) expected $expected, timed as $before"
        }
    }
}
close $details
if {$problems} {
    give_up "$problems paths are not timed as the exceptions that match them say"
}
say "every matched path is timed as its winning exception says"

# Table
set table [open [file join $out $mode.table.tsv] w]
puts $table [join {mode place exception matched side governed breakdown} \t]
foreach site $sites {
    lassign $site place command
    if {$command ni $path_commands} {
        puts $table [join [list $mode [file tail $place] $command - - - "constant, no paths of its own"] \t]
    }
}
for {set at 0} {$at < [llength $parsed]} {incr at} {
    set entry [lindex $parsed $at]
    set count [expr {[info exists covered($at)] ? [dict size $covered($at)] : 0}]
    foreach side [dict get $entry sides] {
        set breakdown {}
        set ends {}
        if {[info exists governed($at)] && [dict exists $governed($at) $side]} {
            foreach path [dict get $governed($at) $side] {
                lassign $path group kind domain end
                dict set ends $end 1
                dict incr breakdown "$group>$kind@$domain"
            }
        }
        set parts [lmap {part number} [lsort -stride 2 -index 1 -integer -decreasing $breakdown] {string cat "$part $number"}]
        puts $table [join [list $mode [file tail [dict get $entry place]] [dict get $entry command] $count $side [dict size $ends] [join $parts {, }]] \t]
    }
}
close $table
set total 0
for {set at 0} {$at < [llength $parsed]} {incr at} {
    incr total [expr {[info exists covered($at)] ? [dict size $covered($at)] : 0}]
}
say "done: [llength $parsed] exceptions match $total endpoints in all, table in [file join $out $mode.table.tsv]"
