read_db $::env(CHECKS_DB)
set block [ord::get_db_block]

# MAC_VALID ON THE SOUTH EDGE
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
place_pin -pin_name mac_valid -layer M5 -location [list 20.028 [expr {[$die yMin] / double($micron) + 0.096}]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

write_db $::env(BAD_DB)
