# Constraint check of a placed database in one mode

source $::env(LUGWORM_SCRIPTS)/load_placed.tcl
set mode $::env(LUGWORM_MODE)
set failures 0

# Read the mode's constraints, catching every warning
sta::redirect_string_begin
read_sdc $::env(LUGWORM_SDC_DIR)/$mode.sdc
set read_log [sta::redirect_string_end]
foreach line [split $read_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        puts "FAIL $mode: $line"
        incr failures
    }
}
puts "Constraints: $mode.sdc read"

# Every endpoint and port must be constrained. Registers reached by several
# clocks are accepted: scan_clk shares them with the functional clocks.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
    foreach line [split $setup_log "\n"] {
        puts "FAIL $mode: check_setup: $line"
    }
    incr failures
}
puts "Constraints: check_setup done"

# Every crossing exception must match some path in the flow's own mode
if {$mode eq "flow"} {
    foreach {from to} {clk_mod hclk hclk clk_mod scan_clk clk_mod scan_clk hclk clk_mod scan_clk hclk scan_clk} {
        set paths [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "FAIL $mode: no path from $from to $to, so its bound matches nothing"
            incr failures
        } else {
            puts "Constraints: $from to $to bounded, worst slack [format %.3f [get_property [lindex $paths 0] slack]] ns"
        }
    }
}

# Placed timing at the slow corner, clock by clock
if {[info exists ::env(LUGWORM_REPORT)] && $::env(LUGWORM_REPORT)} {
    estimate_parasitics -placement
    foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
        set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach path $paths {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set worst [lmap path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1] {
            get_property $path slack
        }]
        set wns [expr {[llength $worst] ? [format %.3f [tcl::mathfunc::min {*}$worst]] : "none"}]
        puts [format "Timing %s %s: WNS %s ns, TNS %.3f ns, %d failing endpoints" \
            $mode $clock $wns $tns [llength $paths]]
        report_checks -path_delay max -to [get_clocks $clock] -group_path_count 3 -fields {fanout cap slew} -digits 3
    }
}

if {$failures} {
    puts "Constraints: $mode FAILED ($failures)"
    exit 1
}
puts "Constraints: $mode clean"
