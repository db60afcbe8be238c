# B0 ROUTED ECO
# Runs on B0's routed database with fill (5_3_fillcell.odb) and its
# extraction, before the threshold swaps, and mends what only the route shows
# and only new wires can mend:
# - Output ports over the slew target whose buffer stands far from its pin.
#   On r13's B0 the repair resized the buffers of xc_xid[5] and xc_xid[10]
#   (to BUFx8 and BUFx16f SLVT, about 80 um from their pins) on placement
#   estimates that read them under target, and the route read 112.8 and
#   105.7 ps at SS, over B0's 100 ps. The resize had taken xc_xid[5] from
#   131.4 ps only to 112.8 ps: the wire, not the drive, sets these slews. Such
#   a port gets a second buffer of the same cell halfway between its buffer
#   and its pin (B0 may add cells), as A0's routed repair moves its port
#   buffers halfway.
# - Spacing markers of the detailed router's own check between two nets. On
#   r13's B0 the route ended at 0 markers, and the router's check of the
#   finished database found corner spacings on M3 and M4, three of them
#   between a new signal wire and a clock wire kept FIXED from A0. The signal
#   nets of every marker between two nets lose their wires and are routed
#   again around a blockage on the marker, with the clock wires FIXED, at
#   most twice.
# The result is 5_3_b0_eco.odb and its extraction, which the threshold swaps
# (b0_routed.tcl) read.
source $::env(FLOW_VARS)
source $::env(BLOCK_FLOW_DIR)/b0_procs.tcl
source $::env(BLOCK_FLOW_DIR)/eco_procs.tcl

set input $::env(RESULTS_DIR)/5_3_fillcell.odb
set output $::env(RESULTS_DIR)/5_3_b0_eco.odb

set_thread_count $::env(B0_ROUTE_THREADS)
set markers [router_markers $input 5_3_b0_eco routed]
open_routed_b0 $input $::env(RESULTS_DIR)/5_3_b0.spef
set block [ord::get_db_block]
b0_figures "Routed B0"

set clock_nets [clock_nets $block]
set clock_pins [dict create]
dict for {name net} $clock_nets {
  dict set clock_pins $name [net_pins $net]
}
set kept [clock_wire_sequences $clock_nets]

# The fill cells go while cells are added, legalized and routed, and come
# back after the route, in the flow's order.
remove_fillers
set before [placement_snapshot $block]
global_route -start_incremental

# PORT BUFFERS
# The target is the slew repair's: the data limit of the B0 constraints (the
# limit of the worst slew check) less B0_SLEW_MARGIN percent. A buffer closer
# than 30 um to its pin gains little from a second one.
utl::redirectStringBegin
report_check_types -max_slew
set report [utl::redirectStringEnd]
if {![regexp {\n\S+\s+([\d.]+)\s+[\d.]+\s+-?[\d.]+} $report -> slew_limit]} {
  utl::error FLW 917 "No slew limit in the slew report: $report"
}
set target [expr {$slew_limit * (1.0 - $::env(B0_SLEW_MARGIN) / 100.0)}]
set dbu [$block getDbUnitsPerMicron]
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set slew [worst_slew [get_ports [$bterm getName]]]
  if {$slew <= $target} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {(abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)) / double($dbu)}]
    if {![string match BUF* $master] || $distance <= 30.0} {
      utl::warn FLW 918 [format "%s reads %.1f ps, over the %.1f ps target; its driver %s (%s) is %.1f um from the pin and gets no second buffer" \
        [$bterm getName] $slew $target [$inst getName] $master $distance]
      continue
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net [get_nets [$net getName]] \
      -location [list [expr {($pin_x + $buffer_x) / 2.0 / $dbu}] [expr {($pin_y + $buffer_y) / 2.0 / $dbu}]] \
      -buffer_name [$inst getName]_port -net_name [$net getName]_port
    lappend port_nets [$bterm getNet]
    utl::info FLW 919 [format "%s: %.1f ps, %s (%s) %.1f um from its pin; a second %s halfway" \
      [$bterm getName] $slew [$inst getName] $master $distance $master]
  }
}
utl::info FLW 922 "[llength $port_nets] output ports over $target ps get a second buffer"

legalize_changed $block $before
check_clock_tree $block $clock_pins $before "The B0 routed ECO"
set changed [changed_cells $block $before]
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set touched [expr {$net in $port_nets}]
  foreach iterm [$net getITerms] {
    if {!$touched && [dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
utl::info FLW 923 "[dict size $changed] cells added or moved, $stripped nets lose their wires"
global_route -end_incremental -allow_congestion
write_db $::env(RESULTS_DIR)/5_3_b0_eco_unrouted.odb

# SPACING MARKERS
# Round by round: the signal nets of every marker between two nets lose their
# wires, a routing blockage covers the marker's box on its layer for the
# route, the die is routed again with the clock wires FIXED, the blockages go,
# and the router's check reads the written database again. Without the
# blockage the router laid a rerouted net as before wherever its check during
# routing did not see the marker: on r13's B0 a first round without them left
# 25 of the 109 markers in place, among them the corner spacing between
# _079285_ and the kept clock wire of clknet_4_8_0_pclk that sign-off had
# found. A marker between two clock nets cannot be mended here and is
# reported.

for {set round 1} {1} {incr round} {
  set mended [spacing_markers $block $markers $clock_nets]
  set nets [dict create]
  foreach entry $mended {
    lassign $entry marker signals
    utl::info FLW 924 "Round $round: [lindex $marker 0] on [lindex $marker 1] between [join [lindex $marker 2] { and }] at [lindex $marker 3]"
    foreach net $signals {
      dict set nets [$net getName] $net
    }
  }
  utl::info FLW 925 "Round $round: [llength $mended] markers between two nets, [dict size $nets] signal nets routed again"
  if {$round > 2 || ($round > 1 && $mended eq {})} {
    break
  }
  set markers [reroute_markers $block $kept 5_3_b0_eco $round $nets $mended $output]
}
if {$mended ne {}} {
  utl::warn FLW 926 "[llength $mended] markers between two nets are left after the B0 routed ECO"
}
write_routed_eco $output $::env(RESULTS_DIR)/5_3_b0_eco.spef "After the B0 routed ECO"
