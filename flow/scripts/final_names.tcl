# Plain clock structure names

# Drop the backslashes that an escaped instance name leaves in the names of
# the SRAM clock chains, because the SPEF reader stops at them
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {![string match lw_* $name] || [string first "\\" $name] < 0} {
        continue
    }
    set plain [string map {\\ ""} $name]
    if {[$block findNet $plain] ne "NULL" || [$block findInst $plain] ne "NULL"} {
        utl::error FLW 950 "Final names: $plain exists already"
    }
    $object rename $plain
    incr renamed
}
utl::info FLW 951 "Final names: $renamed clock nets and buffers renamed"
