# Constraints of one mode as read

# Load the slow corner's cells, the layout and its parasitics
foreach lib $::env(LUGWORM_LIBS) {
    read_liberty $lib
}
read_db $::env(LUGWORM_VIEWS_ODB)
read_spef $::env(LUGWORM_SPEF)
puts "Views: $::env(LUGWORM_MODE): database and [file tail $::env(LUGWORM_SPEF)] read"

# Read the mode's constraints with the tree built, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(LUGWORM_MODE_SDC)
set_propagated_clock [all_clocks]
puts "Views: $::env(LUGWORM_MODE): [file tail $::env(LUGWORM_MODE_SDC)] read, clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]"

# Report the mode's worst slack at this corner
puts "Views: $::env(LUGWORM_MODE): worst setup slack [format %.3f [worst_slack -max]] ns"
puts "Views: $::env(LUGWORM_MODE): worst hold slack [format %.3f [worst_slack -min]] ns"

# Write them out flat. Sourced files and the mean-arrival procedures are
# resolved, so the copy needs nothing from the repository.
write_sdc -no_timestamp $::env(LUGWORM_VIEWS_SDC)
puts "Views: $::env(LUGWORM_MODE): constraints written"
