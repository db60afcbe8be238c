# B0 PIN-ACCESS ECO
# Runs on the routed ECO's database (5_3_b0_eco.odb) and its extraction,
# before the threshold swaps, and mends the router's markers between a signal
# wire and a clock wire kept FIXED from A0.
#
# On r13's B0 the routed ECO left one such marker that sign-off's routing
# check counts: an M2 short between _050726_ and the kept wire of
# clock_gate_split_net_816 at 69.80 19.94. The rerouted _050726_ reaches
# _110398_/B (AND4x1) by a via on the pin's top M2 track, on which the clock
# wire runs over the cell; the pins C and D of the same cell reach that track
# too and held their nets' wires. Two rounds of the routed ECO routed the net
# again around a blockage on the marker and laid the via on the same track
# both times, and the router's own report after its last pass still listed
# the short. The access points of a pin are computed for the cell alone, and
# the router lifts the shape cost of the via at a pin's access point (its
# maze setup for access points, as read in OpenROAD's public source, not in
# the installed build), so a FIXED wire over a pin does not keep the via off
# it.
#
# So every signal net of a cell whose outline meets such a marker, every
# signal net with a wire on M1 to M3 over that cell, and the marker's own
# signal nets lose their wires and are routed again with the clock wires
# FIXED, around a blockage on the marker. A second round takes the cells
# within B0_PIN_ECO_REACH um of a marker left. Markers between two signal
# nets that the input did not have are routed again as in the routed ECO.
# On r13's B0 the first round (10 nets) reached the pin another way and
# left no marker at a kept clock wire; that it always will is not proved.
# The result is 5_3_b0_pin.odb and its extraction, which the threshold swaps
# (b0_routed.tcl) read.
source $::env(FLOW_VARS)
source $::env(BLOCK_FLOW_DIR)/b0_procs.tcl
source $::env(BLOCK_FLOW_DIR)/eco_procs.tcl

set input $::env(RESULTS_DIR)/5_3_b0_eco.odb
set output $::env(RESULTS_DIR)/5_3_b0_pin.odb
set stage 5_3_b0_pin

set_thread_count $::env(B0_ROUTE_THREADS)
set markers [router_markers $input $stage routed]
set input_markers [dict create]
foreach marker $markers {
  dict set input_markers [lrange $marker 0 2] 1
}
open_routed_b0 $input $::env(RESULTS_DIR)/5_3_b0_eco.spef
set block [ord::get_db_block]
set clock_nets [clock_nets $block]
set kept [clock_wire_sequences $clock_nets]

# Cells whose outline meets a marker's box grown by reach um
proc cells_at_marker {block marker reach} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lindex $marker 3] x0 y0 x1 y1
  set x0 [expr {round(($x0 - $reach) * $dbu)}]
  set y0 [expr {round(($y0 - $reach) * $dbu)}]
  set x1 [expr {round(($x1 + $reach) * $dbu)}]
  set y1 [expr {round(($y1 + $reach) * $dbu)}]
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1
        && ![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The markers to mend in a round, as {marker signals cells}: markers between
# a signal net and a kept clock net with the cells at them, and markers
# between two signal nets that the input did not have, without cells
proc pin_markers {block markers clock_nets input_markers reach} {
  set targets {}
  foreach entry [spacing_markers $block $markers $clock_nets] {
    lassign $entry marker signals
    if {$signals eq {}} {
      continue
    }
    # spacing_markers leaves the clock nets out of signals.
    if {[llength [lindex $marker 2]] > [llength $signals]} {
      lappend targets [list $marker $signals [cells_at_marker $block $marker $reach]]
    } elseif {![dict exists $input_markers [lrange $marker 0 2]]} {
      lappend targets [list $marker $signals {}]
    }
  }
  return $targets
}

remove_fillers
for {set round 1} {1} {incr round} {
  set reach [expr {$round == 1 ? 0.0 : $::env(B0_PIN_ECO_REACH)}]
  set targets [pin_markers $block $markers $clock_nets $input_markers $reach]
  set nets [dict create]
  set cells {}
  foreach target $targets {
    lassign $target marker signals marker_cells
    utl::info FLW 904 "Round $round: [lindex $marker 0] on [lindex $marker 1] between [join [lindex $marker 2] { and }] at [lindex $marker 3], [llength $marker_cells] cells at it"
    foreach net $signals {
      dict set nets [$net getName] $net
    }
    lappend cells {*}$marker_cells
  }
  set cells [lsort -unique $cells]
  foreach net [nets_on_or_over_cells $block $cells $kept] {
    dict set nets [$net getName] $net
  }
  utl::info FLW 905 "Round $round: [llength $targets] markers to mend, [llength $cells] cells at them, [dict size $nets] signal nets routed again"
  if {$round > 2 || $targets eq {}} {
    break
  }
  set mended [lmap target $targets {lrange $target 0 1}]
  set markers [reroute_markers $block $kept $stage $round $nets $mended $output]
}
if {$targets ne {}} {
  utl::warn FLW 906 "[llength $targets] markers at kept clock wires or new between two nets are left after the B0 pin-access ECO"
}
write_routed_eco $output $::env(RESULTS_DIR)/5_3_b0_pin.spef "After the B0 pin-access ECO"
