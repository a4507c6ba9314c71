# SRAM read-data buffers

# Put one buffer next to each SRAM output pin that drives logic. The pins
# carry a 64 fF limit of their own, and the delay line's read data registers
# stand in a strip along the macro's whole width, so each run starts at a
# buffer.
# The buffers and their short nets are kept from repair, which would
# otherwise remove them again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(LUGWORM_MACRO_HALO) * $dbu)}]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set width [$master getWidth]
set height [$master getHeight]
set count 0
set kept {}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }

        # Place the buffer just outside the halo, in line with the pin
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            utl::error FLW 970 "No pin shape for [$macro getName]/[[$iterm getMTerm] getName]."
        }
        set x [expr {$pin_x - $width / 2}]
        if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
            set y [expr {[$box yMax] + $halo}]
        } else {
            set y [expr {[$box yMin] - $halo - $height}]
        }

        # Move the pin onto a short net that feeds the buffer
        set buffer [odb::dbInst_create $block $master lw_read_buffer_$count]
        set short [odb::dbNet_create $block lw_read_pin_$count]
        $iterm disconnect
        $iterm connect $short
        [$buffer findITerm A] connect $short
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend kept $buffer $short
        incr count
    }
}
utl::info FLW 971 "Read data: $count SRAM output pins buffered at the macros."
if {$count == 0} {
    utl::error FLW 972 "No SRAM output pin was found to buffer."
}

# Connect the buffers' supplies, legalise them and keep them from repair.
# A cell marked do-not-touch is skipped by global_connect, so mark last.
global_connect
detailed_placement
foreach object $kept {
    $object setDoNotTouch 1
}
