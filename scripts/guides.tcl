# GUIDE CHECK
# B0's whole-die detailed route (B0_ROUTE_ALL in flow/b0_eco.tcl) routes every
# signal net on the global-route guides that the A0 database carries. This
# reads GUIDES_DB and fails when a signal net with two or more pins has none.
read_db $::env(GUIDES_DB)
source [file dirname [info script]]/../flow/eco_procs.tcl
set block [ord::get_db_block]
set unguided [unguided_nets $block]
set signal 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr signal
  }
}
puts "GUIDES [llength $unguided] of $signal signal nets without a guide in $::env(GUIDES_DB)"
foreach name [lrange $unguided 0 9] {
  puts "GUIDES no guide: $name"
}
if {$unguided ne {}} {
  exit 1
}
