# A copy of a routed database in which the first clock net with a wire gains
# a stub of four tracks at the first point of its first path. The touched
# check must name that net.
read_db $::env(CHECKS_DB)
source [file dirname [info script]]/../../flow/eco_procs.tcl
set block [ord::get_db_block]

# FIRST CLOCK NET WITH A WIRE
foreach {name net} [clock_nets $block] {
  if {[$net getWire] ne "NULL"} {
    break
  }
}
set wire [$net getWire]
set decoder [odb::dbWireDecoder]
$decoder begin $wire
while {[wire_op $decoder next] ne "PATH"} {}
set layer [$decoder getLayer]
while {[set op [wire_op $decoder next]] ni {POINT POINT_EXT}} {}
lassign [$decoder [expr {$op eq "POINT" ? "getPoint" : "getPoint_ext"}]] x y

# STUB ALONG THE LAYER
set length [expr {4 * [$layer getPitch]}]
if {[$layer getDirection] eq "HORIZONTAL"} {
  set end [list [expr {$x + $length}] $y]
} else {
  set end [list $x [expr {$y + $length}]]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint {*}$end
$encoder end
puts "TOUCHED case: clock net [string map {\\ ""} $name] gains a stub on [$layer getName]"

write_db $::env(BAD_DB)
