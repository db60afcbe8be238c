# B0 ROUTED SWAPS
# The last violations of B0 are fixed on its routed database with fill, by
# threshold swaps alone (b0_procs.tcl), so that no wire changes: the drivers
# of pins over the slew limit, and the cells of paths under the setup margin.
# On r12 with the 85 ps slew target, the whole-die route took setup at SS
# from +19.9 ps on the repair's estimates to -26.3 ps on its extraction
# (u_cpl_intake.stage_row[0][37] to g_bank[3].u_xt_bank.request_valid, 11
# endpoints below zero, on long nets that the repair had buffered) and left
# 3 data pins at SS over 100 ps. Each round is judged on the SPEF of the
# route, read again, and a round that makes setup or hold worse and below
# zero at any corner is undone. They start from the pin-access ECO's
# database (b0_pin_eco.tcl) and write 5_route.odb, in the place of the flow's
# copy of the fill stage's database.
source $::env(FLOW_VARS)
source $::env(BLOCK_FLOW_DIR)/b0_procs.tcl
set spef $::env(RESULTS_DIR)/5_3_b0_pin.spef
open_routed_b0 $::env(RESULTS_DIR)/5_3_b0_pin.odb $spef
b0_figures "Routed B0"

proc corner_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    lappend slacks [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
  }
  return $slacks
}

set kept 0
for {set round 1} {$round <= 3} {incr round} {
  set before [corner_slacks]
  set ::slvt_swaps {}
  set swapped [swap_setup_paths $::env(B0_SWAP_SETUP_MARGIN) $::env(B0_SWAP_HOLD_GUARD)]
  incr swapped [swap_drivers_to_slvt]
  if {$swapped == 0} {
    break
  }
  read_routed_parasitics $spef
  b0_figures "After SLVT swaps, round $round,"
  set worse 0
  foreach old $before new [corner_slacks] {
    if {$new < 0 && $new < $old - 1e-3} {
      set worse 1
    }
  }
  if {$worse} {
    foreach swap [lreverse $::slvt_swaps] {
      lassign $swap cell original
      replace_cell $cell [lindex [get_lib_cells */$original] 0]
    }
    read_routed_parasitics $spef
    utl::warn FLW 988 "The SLVT swaps of round $round made setup or hold worse and below zero, and were undone"
    b0_figures "After undoing round $round,"
    break
  }
  incr kept [llength $::slvt_swaps]
}
set left 0
foreach corner $::env(CORNERS) {
  set left [expr {$left + [llength [slew_violations $corner]]}]
}
if {$left > 0} {
  utl::warn FLW 991 "$left pins are over the slew limit after the SLVT swaps"
}
if {[sta::worst_slack -max] < 0} {
  utl::warn FLW 992 "Setup is below zero after the SLVT swaps"
}
utl::info FLW 993 "$kept cells swapped to SLVT on the routed database"
write_db $::env(RESULTS_DIR)/5_route.odb
