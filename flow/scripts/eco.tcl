# Routed design repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(LUGWORM_SCRIPTS)/final_names.tcl

# Extract the routed wires
proc extract_wires {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}
extract_wires 5_4_eco_before
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record each net's pins, to find the nets that the repair touches
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Split clock structure nets over the fanout limit of 8. The hclk controller
# has nine registers of its own.
set split 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match lw_* [[$driver getInst] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set inst [$driver getInst]
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    set location [$inst getLocation]
    $twin setLocation [lindex $location 0] [lindex $location 1]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block [$net getName]_split]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
        $iterm disconnect
        $iterm connect $twin_net
    }
    incr split
}
utl::info FLW 960 "ECO: $split clock nets split at the fanout limit"

# Repair slew, capacitance and hold with margins for the corners' RC spread,
# which a single nominal extraction does not show
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.1 -verbose

# Legalise only new and resized cells, so that routed cells keep their wires
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute every net whose pins changed or moved, and every net on an SRAM
# pin or a block pin. The router leaves off-grid jogs at those pins that it
# cannot read back (DRT-1010), so such nets are routed again from their guides.
set after [net_pins]
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set macro_nets [$net getName] 1
        }
    }
}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set macro_nets [$net getName] 1
    }
}
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && ![dict exists $macro_nets $name]} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 961 "ECO: $rerouted nets to reroute"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas once more where the new wires break the rule
if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect

# Report on a fresh extraction
extract_wires 5_4_eco_after
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
