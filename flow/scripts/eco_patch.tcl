# Functional patch of the routed database

# No tool computes a functional patch here. The patched RTL is synthesised
# with the base settings, so its registers keep their names. The patch file
# names the registers whose next state the RTL patch changes, and the
# registers that the patched synthesis names differently (synthesis merges
# equal registers and keeps either name). Each changed register, and each
# register that only the patched synthesis has, gets a copy of its patched
# fan-in cone, built from the registers, macros and ports that both designs
# share. The old cones are then swept. A structural comparison of the two
# syntheses cannot find the changed registers: ABC maps untouched modules
# differently once one module changes (847 roots differed for 13 changed).
source $::env(LUGWORM_SCRIPTS)/scan_util.tcl
source $::env(LUGWORM_ECO_REGISTERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch_report [open $::env(REPORTS_DIR)/5_4_eco_patch.txt w]

proc patch_note {message} {
    puts $::patch_report $message
    puts "ECO: patch: $message"
}

# Read both syntheses into databases of their own
proc read_synthesis {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}
set patched [read_synthesis $::env(LUGWORM_ECO_PATCHED_ODB)]
set original [read_synthesis $::env(LUGWORM_ECO_ORIGINAL_ODB)]

# Register names without the type suffix that synthesis appends and without
# escapes, and with the patch's renames undone
proc register_key {name} {
    set key [string map {\\ ""} [regsub {\$_[A-Z0-9_]+_$} $name ""]]
    if {[dict exists $::eco_renamed_registers $key]} {
        return [dict get $::eco_renamed_registers $key]
    }
    return $key
}

# Return 1 for a pin that loads its net. Antenna diodes are not loads.
proc is_load {iterm} {
    return [expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]}]
}

proc is_boundary {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

# Find the registers that are new, and the D pins of the changed ones
set original_registers {}
foreach inst [$original getInsts] {
    if {[is_boundary $inst]} {
        dict set original_registers [register_key [$inst getName]] 1
    }
}
set new_registers {}
set changed {}
set matched {}
foreach inst [$patched getInsts] {
    if {![is_boundary $inst]} {
        continue
    }
    set key [register_key [$inst getName]]
    set new [expr {![dict exists $original_registers $key]}]
    foreach pattern $eco_changed_registers {
        if {[string match [string map {\[ \\[ \] \\]} $pattern] $key]} {
            dict incr matched $pattern
            if {$new} {
                error "ECO: changed register $key is not in the original synthesis"
            }
            set new 2
        }
    }
    if {$new == 1 && [[$inst getMaster] isBlock]} {
        error "ECO: the patch adds a macro, [$inst getName]"
    }
    if {$new == 1} {
        lappend new_registers $inst
    }
    if {$new} {
        dict set changed [list $key D] [[$inst findITerm D] getNet]
    }
}
foreach pattern $eco_changed_registers {
    if {![dict exists $matched $pattern]} {
        error "ECO: no register of the patched synthesis matches $pattern"
    }
}
patch_note "[dict size $changed] registers take a patched cone, [llength $new_registers] of them new"
foreach root [lsort [dict keys $changed]] {
    patch_note "  patched: [lindex $root 0]"
}

# Index the routed database's registers and macros by their synthesis name
set routed_registers {}
foreach inst [$block getInsts] {
    if {[is_boundary $inst]} {
        dict set routed_registers [register_key [$inst getName]] $inst
    }
}

# Return the routed net of an input port, after its port buffer and any
# delay cell or buffer ahead of it. On route-4 a hold delay cell stands
# between nine AHB ports and their buffers, and the first release 1.2 run
# fed the new gates straight from those ports (sign-off's port_buffers).
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "ECO: no port $name in the routed database"
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[is_load $iterm]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm X] getNet]
    }
    if {[llength [$net getBTerms]]} {
        error "ECO: port $name has no buffer to take the new loads from"
    }
    return $net
}

# Return the net that new gates take a port's signal from: the output of a
# buffer of their own behind the port buffer. On the fifth run six copied
# gates of the reset copies hung on the sg13g2_buf_1 that buffers
# test_mode, and its slew reached 1.069 ns against 1 ns after the route.
set port_buffers {}
proc port_load_net {name} {
    if {![dict exists $::port_buffers $name]} {
        set buffer_name [plain_name "eco_[string map {[ _ ] _} $name]_buffer"]
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] $buffer_name]
        set out [odb::dbNet_create $::block "${buffer_name}_net"]
        [$buffer findITerm A] connect [port_net $name]
        [$buffer findITerm X] connect $out
        lappend ::new_cells $buffer
        dict set ::port_buffers $name $out
    }
    return [dict get $::port_buffers $name]
}

# Return the routed net on an instance's output pin, making one if it is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [plain_name "[$inst getName]_$pin"]]
        $iterm connect $net
    }
    return $net
}

# Return a name that the parasitics reader finds: its path up to the last
# level that the routed database has, the rest joined with underscores, and
# no escaped brackets. It looks a name up level by level, and did not find
# u_stat_sync/u_clear_ack_sync/stage[0] because no instance path
# u_stat_sync/u_clear_ack_sync exists.
set known_paths {}
foreach inst [$block getInsts] {
    set path [file dirname [$inst getName]]
    while {$path ne "." && ![dict exists $known_paths $path]} {
        dict set known_paths $path 1
        set path [file dirname $path]
    }
}
proc plain_name {name} {
    set parts [split [string map [list "\\\[" _ "\\\]" _] $name] /]
    set kept {}
    while {[llength $parts] > 1 && [dict exists $::known_paths [join [concat $kept [lindex $parts 0]] /]]} {
        lappend kept [lindex $parts 0]
        set parts [lrange $parts 1 end]
    }
    return [join [concat $kept [list [join $parts _]]] /]
}

# Create the new registers as scan flops
set new_cells {}
set scan_masters [dict create {*}$::scan_twin]
foreach inst $new_registers {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master_name]} {
        error "ECO: new register [$inst getName] is a $master_name, which has no scan twin"
    }
    set master [[ord::get_db] findMaster [dict get $scan_masters $master_name]]
    set routed [odb::dbInst_create $block $master [plain_name [$inst getName]]]
    if {$routed eq "NULL"} {
        error "ECO: cannot create register [$inst getName]"
    }
    dict set routed_registers [register_key [$inst getName]] $routed
    lappend new_cells $routed
}

# Copy a cone into the routed database and return the routed net that it
# drives. Shared registers, macros and ports are taken as they are.
set copied {}
proc copy_cone {net} {
    set key [$net getName]
    if {[dict exists $::copied $key]} {
        return [dict get $::copied $key]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set routed [port_load_net [[lindex [$net getBTerms] 0] getName]]
    } elseif {[is_boundary [$driver getInst]]} {
        set name [register_key [[$driver getInst] getName]]
        if {![dict exists $::routed_registers $name]} {
            error "ECO: register or macro $name is not in the routed database"
        }
        set routed [output_net [dict get $::routed_registers $name] [[$driver getMTerm] getName]]
    } elseif {[regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        # Leave out synthesis's buffers, and let the repair buffer the copy
        set routed [copy_cone [[[$driver getInst] findITerm A] getNet]]
    } else {
        set inst [$driver getInst]
        set name "[file dirname [$inst getName]]/eco_[file tail [$inst getName]]"
        set name [plain_name [regsub {^\./} $name ""]]
        set master [[ord::get_db] findMaster [[$inst getMaster] getName]]
        set copy [odb::dbInst_create $::block $master $name]
        if {$copy eq "NULL"} {
            error "ECO: cannot create gate $name"
        }
        lappend ::new_cells $copy
        set routed [odb::dbNet_create $::block "${name}_[[$driver getMTerm] getName]"]
        [$copy findITerm [[$driver getMTerm] getName]] connect $routed
        dict set ::copied $key $routed
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [copy_cone [$iterm getNet]]
            }
        }
    }
    dict set ::copied $key $routed
    return $routed
}

# Rewire each changed root to its copied cone, and keep the old driver nets
# for the sweep
set old_nets {}
dict for {root net} $changed {
    lassign $root name pin
    set routed [copy_cone $net]
    if {$name eq "port"} {
        set bterm [$block findBTerm $pin]
        set old [$bterm getNet]
        set driver [net_driver $old]
        if {$driver eq ""} {
            error "ECO: output port $pin has no driver"
        }
        # Keep the port's own net and buffer, and feed the buffer
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            error "ECO: output port $pin is not driven by a port buffer"
        }
        set iterm [$inst findITerm A]
    } else {
        if {![dict exists $routed_registers $name]} {
            error "ECO: changed register $name is not in the routed database"
        }
        set iterm [[dict get $routed_registers $name] findITerm $pin]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $routed
}
patch_note "[llength $new_cells] cells created"

# Sweep gates that drive nothing any more
set removed {}
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets end]]
    set old_nets [lrange $old_nets 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [is_load $iterm]
    }
    if {$loads} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [is_boundary [$driver getInst]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$iterm ne $driver} {
            lappend removed "[$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
        }
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend old_nets [[$iterm getNet] getName]
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
patch_note "[llength $removed] cells removed"
foreach line [lsort $removed] {
    patch_note "  removed: $line"
}

# Place each new cell at the mean of the placed cells that it shares signal
# nets with, a few passes so that chains of new cells settle between them
proc signal_neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}
set estimate {}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach other [signal_neighbours $inst] {
            if {[dict exists $estimate $other]} {
                lassign [dict get $estimate $other] x y
            } elseif {[$other getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lassign [$other getLocation] x y
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set estimate $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $estimate $inst]} {
        error "ECO: new cell [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}[dict get $estimate $inst]
    $inst setPlacementStatus PLACED
}

# Return the sinks of a net
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

# Hang each new register on the clock and reset nets of the registers that
# share its clock and reset in the patched synthesis: the nearest such net
# with room under the fanout limit of 8
proc sibling_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set best ""
    set best_distance 0
    lassign [[dict get $::routed_registers [register_key [$inst getName]]] getLocation] x y
    foreach iterm [$net getITerms] {
        set sibling [register_key [[$iterm getInst] getName]]
        if {![$iterm isInputSignal] || ![dict exists $::original_registers $sibling]
                || ![dict exists $::routed_registers $sibling]} {
            continue
        }
        set routed [[dict get $::routed_registers $sibling] findITerm $pin]
        if {$routed eq "NULL"} {
            continue
        }
        set candidate [$routed getNet]
        if {$candidate eq "NULL" || [sink_count $candidate] >= 8} {
            continue
        }
        set driver [net_driver $candidate]
        if {$driver eq ""} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no net with room for $pin of new register [$inst getName]"
    }
    return $best
}
foreach inst $new_registers {
    set routed [dict get $routed_registers [register_key [$inst getName]]]
    foreach pin {CLK RESET_B} {
        if {[$inst findITerm $pin] eq "NULL"} {
            continue
        }
        set net [sibling_net $inst $pin]
        [$routed findITerm $pin] connect $net
        patch_note "  [$routed getName] $pin on [$net getName] ([sink_count $net] sinks)"
    }
}

# Put the new registers of each domain on the chain of the nearest scan flop
# of that domain, as one group ahead of it. Synchroniser stages stay in
# order, so that no chain ends on a first stage, and the flop ahead is never
# a synchroniser stage itself.
set groups {}
foreach inst $new_registers {
    set routed [dict get $routed_registers [register_key [$inst getName]]]
    dict lappend groups [clock_domain $routed] $routed
}
dict for {domain members} $groups {
    if {$domain ni {clk_mod hclk}} {
        error "ECO: new registers on an unknown clock domain ($domain): [lmap m $members {$m getName}]"
    }

    # Order by data flow: a register whose D is another's Q follows it
    set order {}
    set left $members
    while {[llength $left]} {
        set picked ""
        foreach inst $left {
            set d [[$inst findITerm D] getNet]
            set driver [net_driver $d]
            if {$driver eq "" || [lsearch -exact $left [$driver getInst]] < 0} {
                set picked $inst
                break
            }
        }
        if {$picked eq ""} {
            set picked [lindex $left 0]
        }
        lappend order $picked
        set left [lsearch -all -inline -not -exact $left $picked]
        while {1} {
            set q [[$picked findITerm Q] getNet]
            set follower ""
            foreach iterm [$q getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
                        && [lsearch -exact $left [$iterm getInst]] >= 0} {
                    set follower [$iterm getInst]
                }
            }
            if {$follower eq ""} {
                break
            }
            lappend order $follower
            set left [lsearch -all -inline -not -exact $left $follower]
            set picked $follower
        }
    }

    # Find the nearest scan flop of the domain that is no synchroniser stage
    set xs [lmap inst $order {lindex [$inst getLocation] 0}]
    set ys [lmap inst $order {lindex [$inst getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set ahead ""
    set best 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]] || [lsearch -exact $new_cells $inst] >= 0} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$ahead ne "" && $distance >= $best} {
            continue
        }
        set scan [[$inst findITerm SCD] getNet]
        set data [[$inst findITerm D] getNet]
        if {$scan eq "NULL" || $scan eq $data || [net_driver $scan] eq ""} {
            continue
        }
        set source [[net_driver $scan] getInst]
        if {[is_boundary $source] && [[[$source findITerm Q] getNet] getName] eq [$data getName]} {
            continue
        }
        if {[clock_domain $inst] ne $domain} {
            continue
        }
        set ahead $inst
        set best $distance
    }
    if {$ahead eq ""} {
        error "ECO: no scan flop of $domain to put the new registers ahead of"
    }

    # Splice the group in ahead of it
    set source [[$ahead findITerm SCD] getNet]
    set enable [[$ahead findITerm SCE] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $source
        [$inst findITerm SCE] connect $enable
        set source [output_net $inst Q]
    }
    [$ahead findITerm SCD] disconnect
    [$ahead findITerm SCD] connect $source
    patch_note "[llength $order] new $domain registers on the chain ahead of [$ahead getName]:\
        [lmap inst $order {$inst getName}]"
}


# Repair with the margins of the functional ECO. With the route stage's hold
# margin (0.1 ns) the first run strung five delay cells along the decode of
# the AHB inputs, for a worst hold slack of -0.142 ns, and the route then
# missed setup on that path by 0.97 ns. The new nets are timed without wires
# here, which makes their hold look worse and their setup better.
foreach {variable name} {LUGWORM_ECO_HOLD_MARGIN HOLD_SLACK_MARGIN LUGWORM_ECO_SETUP_MARGIN SETUP_SLACK_MARGIN} {
    if {[info exists ::env($variable)]} {
        set ::env($name) $::env($variable)
    }
}

# Mend hold at each patched register with a delay cell in front of its D
# pin, where the setup slack leaves room for it. On the run before, the
# repair put its delay cells on gates that the decode of the AHB inputs
# shares, three of them on one setup path, for a hold miss of 0.08 ns.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delayed 0
foreach root [lsort [dict keys $changed]] {
    set register [dict get $routed_registers [lindex $root 0]]
    set iterm [$register findITerm D]
    for {set round 1} {$round <= 2} {incr round} {
        set pin [get_pins -quiet "[$register getName]/D"]
        if {![llength $pin]} {
            error "ECO: the timer does not find [$register getName]/D"
        }
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= 0.02} {
            break
        }
        if {$setup < 1.2} {
            patch_note "  [$register getName]: hold $hold ns, setup $setup ns leaves no room for a delay cell"
            break
        }
        set name [plain_name "[$register getName]_hold$round"]
        set cell [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        set source [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$cell findITerm A] connect $source
        [$cell findITerm X] connect $net
        $cell setLocation {*}[$register getLocation]
        $cell setPlacementStatus PLACED
        lappend new_cells $cell
        incr delayed
        patch_note "  [$register getName]: hold $hold ns, setup $setup ns, delay cell $name"
    }
}
patch_note "$delayed delay cells in front of patched registers"

# Write the cells added and removed, for the run record and the frozen check
foreach inst $new_cells {
    patch_note "  added: [$inst getName] [[$inst getMaster] getName]"
}
close $patch_report
