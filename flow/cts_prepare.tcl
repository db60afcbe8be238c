set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the sixteen macros on a macro tree of their own,
# clocked well apart from their capture registers. Their clock pins are taken
# off the net here and hung on the register tree after it is built, beside the
# leaves of the nearest registers that share its root net.
global sram_clock_taps
set sram_clock_taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found pin_x pin_y

  set nearest {}
  foreach sink [$net getITerms] {
    set register [$sink getInst]
    if {![string match SDFH* [[$register getMaster] getName]]} {
      continue
    }
    lassign [$register getLocation] x y
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$register getName]]
  }
  if {![llength $nearest]} {
    utl::error FLW 930 "no register shares [$net getName] with [$inst getName]"
  }
  set registers [lmap entry [lrange [lsort -integer -index 0 $nearest] 0 39] { lindex $entry 1 }]

  lappend sram_clock_taps [list [$inst getName] [$net getName] $registers]
  $pin disconnect
}
utl::info FLW 931 "[llength $sram_clock_taps] macro clock pins taken off the tree"

# LEAF SLEW
# Sign-off holds clock pins to 60 ps at the typical corner. The tree is built and
# its nets repaired to 80 ps at the slow corner, which reads about 55 ps there.
# The SDC's 100 ps returns when it is read again after the tree.
set_max_transition -clock_path 80 [all_clocks]
