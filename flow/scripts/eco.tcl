# Routed design repair

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(LUGWORM_ECO_ODB)
log_cmd read_sdc $::env(LUGWORM_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_start [clock seconds]

proc eco_step {message} {
    puts "ECO: [format %4d [expr {([clock seconds] - $::eco_start) / 60}]] min: $message"
}

source $::env(LUGWORM_SCRIPTS)/eco_parasitics.tcl
source $::env(LUGWORM_SCRIPTS)/eco_placement.tcl

# Report the electrical violators and the worst slack at each corner
proc report_figures {stage} {
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner
        set report [sta::redirect_string_end]
        puts $report
        set counts {slew 0 capacitance 0 fanout 0}
        set check ""
        foreach line [split $report "\n"] {
            if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
                continue
            }
            if {[string match "*(VIOLATED)*" $line]} {
                if {$check eq ""} {
                    error "ECO: violator outside a section of the report: $line"
                }
                dict incr counts $check
            }
        }
        set scene [get_scenes $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        eco_step [format "%s: %s: %d slew, %d capacitance, %d fanout violators, setup %+.3f ns, hold %+.3f ns" \
            $stage $corner {*}[dict values $counts] $setup $hold]
    }
}

# Time both corners on the routed design's own extraction
read_corners 5_4_eco_before
report_figures before

# Record each net's pins with their cells and places, to find the nets that
# the repair touches
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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

# Repair slew, capacitance, fanout, setup and hold on the extracted
# parasitics, with the margins of the repair after global routing. The
# resizer warns that it has no estimate (EST-0027) and times both corners on
# their SPEF instead.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -start_incremental
repair_design_helper
repair_timing_helper

# The repair times the nets that it creates without wire parasitics, since
# the session holds the base database's SPEF only. On route-4 it split two
# write-address nets with a delay cell that then drove two loads 900 um
# apart, at 1.22 ns of slew after the route. A new delay cell whose loads
# span more than 500 um (the flow's own delay cells drive up to 460 um within
# the limits on route-4) gets a buffer after it, which drives the wire. For
# the same reason a new sg13g2_buf_1 or buf_2 whose net spans more than
# 500 um becomes a buf_4: on route-6 a buf_1 drove a scan net of 720 um at
# 1.07 ns of slew after the route.
set drive_master [[ord::get_db] findMaster sg13g2_buf_4]
set driven 0
set upsized 0
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_[12]$} $master_name]} {
        set box [[[$inst findITerm X] getNet] getTermBBox]
        if {[$box dx] + [$box dy] > 500 * [$block getDbUnitsPerMicron]} {
            $inst swapMaster $drive_master
            incr upsized
        }
        continue
    }
    if {![string match sg13g2_dlygate* $master_name]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    set box [$inst getBBox]
    set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            set b [$iterm getBBox]
            set x0 [expr {min($x0, [$b xMin])}]; set x1 [expr {max($x1, [$b xMax])}]
            set y0 [expr {min($y0, [$b yMin])}]; set y1 [expr {max($y1, [$b yMax])}]
        }
    }
    if {($x1 - $x0) + ($y1 - $y0) <= 500 * [$block getDbUnitsPerMicron]} {
        continue
    }
    set name [$inst getName]_drive
    set buffer [odb::dbInst_create $block $drive_master $name]
    set out [odb::dbNet_create $block ${name}_net]
    if {$buffer eq "NULL" || $out eq "NULL"} {
        error "ECO: cannot create $name"
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr driven
}
eco_step "repair done, $driven delay cells with loads over 500 um given a buffer, $upsized new buffers over 500 um made buf_4"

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
log_cmd detailed_placement

# Keep resized cells where they are, and move new cells off routed wires
set new_cells {}
set resized {}
set own_nets {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $masters [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        lappend resized $inst
    } else {
        lappend new_cells $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set own_nets [[$iterm getNet] getName] 1
        }
    }
}
set boxes [wire_boxes $block $own_nets]
set covered [place_clear_of_wires $block $new_cells $boxes]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute every net whose pins changed or moved, and every net with a
# non-default rule (the clock tree's). The router reads the wires of the
# latter back at default spacing, finds violations on them and cannot repair
# them unless it routes those nets too.
set after [net_pins]
set touched {}
set ndr 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend touched $name
    } elseif {[[$block findNet $name] getNonDefaultRule] ne "NULL"} {
        lappend touched $name
        incr ndr
    }
}
proc destroy_wires {names} {
    foreach name $names {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires $touched
eco_step "[llength $touched] nets to reroute ($ndr with a non-default rule), [llength $locked] cells kept in place"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Clear the guides of every untouched net. The router reroutes each net that
# has guides, wired or not, so these nets then keep their wires as they are.
# Keep the guides in memory for a net that must be routed after all.
set reroute {}
foreach name $touched {
    dict set reroute $name 1
}
set cleared {}
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $reroute [$net getName]]} {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set cleared [$net getName] $guides
        $net clearGuides
    } elseif {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "ECO: global route left [llength $unguided] touched nets without guides: [lrange $unguided 0 9]"
}

# Give a net back its guides and destroy its wires, so that the router
# routes it again
proc reroute_nets {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {[llength [$net getGuides]] || ![dict exists $::cleared $name]} {
            continue
        }
        foreach guide [dict get $::cleared $name] {
            lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
            set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $term
        }
    }
}

# Route again the untouched nets with wires over a resized cell, or over a
# new cell that stayed under a wire. The router does not reach such a pin
# when only the nets on the short are routed again, because the wires around
# them stay fixed.
set crossing {}
foreach name [nets_over [concat $resized [dict keys $covered]] $boxes 500] {
    if {![dict exists $reroute $name]} {
        lappend crossing $name
    }
}
reroute_nets $crossing
foreach name $crossing {
    set net [$block findNet $name]
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "ECO: net $name over a resized or covered cell has no guides to route it again"
    }
}
eco_step "[llength $crossing] untouched nets over [llength $resized] resized and [dict size $covered] covered new cells to reroute"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

# Route with the main route's arguments (detail_route.tcl)
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5

# Stop each round at iteration 7, after one stubborn-tiles pass, instead of
# the flow's 64. Shorts against wires that the router may not move never
# clear in the stubborn passes, and each of those takes minutes over the
# whole die. The next round routes the nets on those shorts.
lappend route_args -droute_end_iter 7

# Route, and route again with the untouched nets that the router names. It
# stops on a pin without access point (DRT-1231), which belongs to an
# untouched cell beside a new one and is named only in the log. It can also
# leave shorts against wires that it may not move, which the DRC report names.
# Nets that join two pins or more and have no wire. The router rips up
# wires of untouched nets beside its repairs, and an untouched net has no
# guides to be routed again with: on route-3 the route after antenna repair
# ended with 0 violations and 26 such nets.
proc unrouted_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc route_eco {} {
    set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    for {set round 1} {$round <= 3} {incr round} {
        file delete -force $report
        if {[catch {log_cmd detailed_route {*}$::route_args} message]} {
            flush stdout
            set channel [open $::env(LOG_DIR)/5_4_eco.log]
            set lines [lsearch -all -inline [split [read $channel] "\n"] "*DRT-1231*"]
            close $channel
            set reason "no pin access"
        } elseif {[file exists $report] && [file size $report] > 0} {
            set channel [open $report]
            set lines [lsearch -all -inline [split [read $channel] "\n"] "*srcs:*"]
            close $channel
            set reason "violations"
        } elseif {[llength [set lines [unrouted_nets]]]} {
            set reason "nets left without wire"
        } else {
            return
        }
        set names {}
        foreach line $lines {
            foreach word [regexp -all -inline {[^\s,;:()]+} $line] {
                set word [regsub {^net:} $word ""]
                if {[$::block findNet $word] eq "NULL" && [$::block findITerm $word] eq "NULL"} {
                    set word [string map {\\ ""} $word]
                }
                set iterm [$::block findITerm $word]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend names [[$iterm getNet] getName]
                } elseif {[$::block findNet $word] ne "NULL"} {
                    lappend names $word
                }
            }
        }
        set names [lsort -unique $names]
        if {![llength $names]} {
            error "ECO: detailed route failed ($reason), and names no net to route again: $message"
        }
        reroute_nets $names
        foreach name $names {
            set net [$::block findNet $name]
            if {![$net isSpecial] && ![llength [$net getGuides]]} {
                error "ECO: net $name ($reason) has no guides to be routed again with"
            }
        }
        eco_step "round $round: $reason on [llength $names] nets, routing them again"
    }
    error "ECO: detailed route does not converge after [incr round -1] rounds"
}
route_eco
eco_step "detailed route done"

# Repair antennas where the new wires break the rule. The repair places its
# diodes beside the gates without regard to the wires over them; on route-3
# one diode stood under another net's Metal2 wire, and the route after the
# repair left a short at its pin. Every net with a wire within 0.5 um of a new
# diode, and every net that a diode joins, is routed again with it.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    set known {}
    foreach inst [$block getInsts] {
        dict set known [$inst getName] 1
    }
    repair_antennas
    set diodes {}
    set diode_nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]]} {
            continue
        }
        lappend diodes $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set diode_nets [[$iterm getNet] getName] 1
            }
        }
    }
    set over [nets_over $diodes [wire_boxes $block $diode_nets] 500]
    reroute_nets [concat $over [dict keys $diode_nets]]
    eco_step "antenna round [expr {$rounds + 1}]: [llength $diodes] diodes on [dict size $diode_nets] nets,\
        [llength $over] other nets over them routed again"
    route_eco
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
eco_step "$rounds antenna repair rounds"

# Stop on what the router left
if {![design_is_routed]} {
    design_is_routed -verbose
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
    error "ECO: the design has unrouted nets (named above, database in 5_4_eco_unrouted.odb)"
}

# The router writes no final DRC report when it ends clean, so take its last
# count from the log as well.
flush stdout
set channel [open $::env(LOG_DIR)/5_4_eco.log]
set counts [regexp -all -inline -line {Number of violations = (\d+)\.} [read $channel]]
close $channel
if {![llength $counts]} {
    error "ECO: the log holds no violation count of the detailed route"
}
set violations [lindex $counts end]
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {[file exists $report]} {
    set channel [open $report]
    set violations [expr {max($violations, [regexp -all -line {^\s*violation type:} [read $channel]])}]
    close $channel
}
if {$violations} {
    error "ECO: detailed route left $violations violations, see 5_4_eco_drc.rpt"
}
eco_step "detailed route ends with no violations"

# Fill and connect the new cells
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
eco_step "5_route.odb written"

# Report on a fresh extraction
extract_corners 5_4_eco_after
read_corners 5_4_eco_after
report_figures after
