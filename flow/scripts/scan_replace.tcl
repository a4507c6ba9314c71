# Scan flop replacement

source $::env(LUGWORM_SCRIPTS)/scan_util.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Rebuild an instance on another master under the same name, with its pins on
# the same nets and the given extra connections. A master swap needs equal pins.
proc rebuild_instance {block inst master extra} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} [concat $connections $extra] {
        [$twin findITerm $pin] connect $net
    }
    return $twin
}

# Sort the registers
set replace {}
set controller_flops 0
set raw_clock_flops {}
set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_lgcp_} $master]} {
        if {![in_controller $inst]} {
            lappend gates $inst
        }
        continue
    }
    if {![dict exists $::scan_twin $master]} {
        continue
    }
    if {[in_controller $inst]} {
        incr controller_flops
        continue
    }
    set domain [clock_domain $inst]
    if {$domain ni {clk_mod hclk}} {
        lappend raw_clock_flops "[$inst getName] ($domain)"
        continue
    }
    lappend replace $inst
}

# Replace the flops, scan enable on scan_en, scan data left open for stitching
foreach inst $replace {
    set twin [$db findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]
    rebuild_instance $block $inst $twin [list SCE $scan_enable]
}

# Open every clock gate outside the controllers while scan_en is high, so
# that its registers shift
set gate_master [$db findMaster sg13g2_slgcp_1]
foreach inst $gates {
    rebuild_instance $block $inst $gate_master [list SCE $scan_enable]
}

puts "Scan: [llength $replace] flops replaced, $controller_flops left in the clock controllers"
puts "Scan: [llength $gates] clock gates given a scan enable"
puts "Scan: [llength $raw_clock_flops] flops on a raw clock port left unscanned"
foreach name $raw_clock_flops {
    puts "Scan:   $name"
}
