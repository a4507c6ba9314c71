# DEF and LEF list for the placed picture

read_db $::env(LUGWORM_CHECK_ODB)
write_def $::env(LUGWORM_IMAGE_DEF)
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set listing [open $::env(LUGWORM_IMAGE_DEF).lefs w]
puts $listing [join $lefs "\n"]
close $listing
