# Instance names of the start database, for the patch derivation.
read_db $::env(START_DB)
set file [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file [$inst getName]
}
close $file
