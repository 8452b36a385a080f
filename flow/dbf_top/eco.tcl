# NET NAMES
# SPEF writes a net's nodes as NET:N and an instance's pins as INST:PIN, so a
# net that shares its name with an instance loses its parasitics on reading
# (STA-1652). The clock procedures name a buffer and its output net alike.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their instances"

# Hold was repaired by the repair stage after routing, and a repair here would
# cost the top a second full reroute (about 35 minutes). Setup repair is left
# out as at the tile: on a routed database it rebuilds nets from global routes
# that the detailed router has replaced.

# SLVT SHARE
recover_slvt 0.22 15
