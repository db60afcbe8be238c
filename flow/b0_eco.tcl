set block [ord::get_db_block]

# The fill step sets no dont-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

source $::env(BLOCK_FLOW_DIR)/b0_procs.tcl

# RESIZING
# A cell is swapped to each of its equivalents in turn, and a change is kept
# only where it improves the figure asked for without costing setup or slew
# anywhere else, and hold too where hold is already repaired.
proc timing_state {} {
  set slacks [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
    [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]
  return [concat [lmap value $slacks {expr {$value * 1e12}}] [sta::max_slew_violation_count]]
}


# The equivalents of a cell that are allowed, smallest first. For hold only
# slower ones are taken: a weaker drive or a higher threshold, never an SLVT
# cell for an LVT one. set_dont_use is kept by the resizer alone, so its
# patterns are matched here.
proc equivalent_cells {cell barred slower} {
  set current [get_property $cell ref_name]
  set current_area [get_property [lindex [get_lib_cells */$current] 0] area]
  set candidates {}
  foreach candidate [sta::find_equiv_cells [lindex [get_lib_cells */$current] 0]] {
    set name [get_name $candidate]
    set area [get_property $candidate area]
    set allowed [expr {$name ne $current && ![get_property $candidate dont_use]}]
    foreach pattern [concat $::env(DONT_USE_CELLS) $barred] {
      set allowed [expr {$allowed && ![string match $pattern $name]}]
    }
    if {$slower} {
      set allowed [expr {$allowed && $area <= $current_area
                         && !([string match *_SL $name] && ![string match *_SL $current])}]
    }
    if {$allowed} {
      lappend candidates [list $name $area]
    }
  }
  return [lmap candidate [lsort -real -index 1 $candidates] {lindex $candidate 0}]
}

# replace_cell leaves the nets of the cell without parasitics until the next
# resizer command, which would time them as bare pins, so they are estimated
# again at once.
proc swap_cell {cell name} {
  replace_cell $cell [lindex [get_lib_cells */$name] 0]
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}

# Tries the equivalents of cell from the smallest up and keeps the first that
# scores best. score returns a number capped at goal, or "" to refuse.
proc best_swap {cell score goal for_hold barred} {
  set original [get_property $cell ref_name]
  lassign [timing_state] setup setup_total hold hold_total slews
  set best_score [{*}$score]
  if {$best_score eq ""} {
    set best_score -1e30
  }
  set best ""
  if {$best_score >= $goal} {
    return $best
  }
  foreach candidate [equivalent_cells $cell $barred $for_hold] {
    swap_cell $cell $candidate
    lassign [timing_state] new_setup new_setup_total new_hold new_hold_total new_slews
    set value [{*}$score]
    set hold_kept [expr {$new_hold >= min($hold, 0.0) - 1e-3 && $new_hold_total >= $hold_total - 1e-3}]
    if {$value ne "" && $value > $best_score && $new_slews <= $slews
        && $new_setup >= min($setup, 0.0) - 1e-3 && $new_setup_total >= $setup_total - 1e-3
        && ($hold_kept || !$for_hold)} {
      set best_score $value
      set best $candidate
    }
    if {$best_score >= $goal} {
      break
    }
  }
  swap_cell $cell [expr {$best eq "" ? $original : $best}]
  return $best
}

proc hold_score {endpoint output hold_margin setup_margin} {
  if {[get_property $output slack_max] < $setup_margin} {
    return ""
  }
  return [expr {min([get_property $endpoint slack_min], $hold_margin)}]
}

# Paths are found afresh for each endpoint and kept by pin name, because a
# swap invalidates the timer's path objects.
proc resize_for_hold {hold_margin setup_margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set resized 0
  foreach name $endpoints {
    set endpoint [get_pins $name]
    set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
    set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    foreach pin_name [lreverse $pins] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![resizable $cell]} {
        continue
      }
      set chosen [best_swap $cell [list hold_score $endpoint $pin $hold_margin $setup_margin] $hold_margin 1 {}]
      if {$chosen ne ""} {
        utl::info FLW 972 "[get_full_name $cell] resized to $chosen for hold at $name"
        incr resized
      }
      if {[get_property $endpoint slack_min] >= $hold_margin} {
        break
      }
    }
  }
  return $resized
}

# The worst slew on the driver's net, ports included, over both transitions
# and every corner, against a target short of the limit
proc slew_score {driver target} {
  set net [get_nets -of_objects $driver]
  set worst 0.0
  foreach load [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set worst [expr {max($worst, [worst_slew $load])}]
  }
  return [expr {min($target - $worst, 0.0)}]
}

# Data nets that repair_design leaves over the limit, most often those into
# the output ports, get a larger driver.
proc resize_for_slew {slew_margin} {
  set clock_pins [clock_net_pins]
  set drivers [dict create]
  foreach corner $::env(CORNERS) {
    foreach violation [slew_violations $corner] {
      lassign $violation name limit
      if {[dict exists $clock_pins $name]} {
        continue
      }
      set target [expr {$limit * (1.0 - $slew_margin / 100.0)}]
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
          dict set drivers [get_full_name $driver] $target
        }
        continue
      }
      foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [string map {\\ ""} [$iterm getName]] $target
        }
      }
    }
  }
  set resized 0
  dict for {name target} $drivers {
    set driver [get_pins $name]
    set cell [get_cells -of_objects $driver]
    if {![resizable $cell]} {
      continue
    }
    set chosen [best_swap $cell [list slew_score $driver $target] 0.0 0 HB*]
    if {$chosen ne ""} {
      utl::info FLW 973 "[get_full_name $cell] resized to $chosen for slew"
      incr resized
    }
  }
  return $resized
}

# SNAPSHOTS
source $::env(BLOCK_FLOW_DIR)/eco_procs.tcl

proc unrouted_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

# A0 FIGURES
# Nets that the repair changes are timed on estimates from placement (Steiner
# trees), and every other net on the routed SPEF, which is read over the
# estimates. Global-route estimates, used on the r7 trial, need a global route
# that reaches every pin, and on r8 the A0 routed repair stopped on a net whose
# route in the routed database did not (RSZ-0074).
set spef $::env(RESULTS_DIR)/5_2_route.spef
extract_routed $::env(RESULTS_DIR)/5_2_route.odb $spef
set before [placement_snapshot $block]
set unrouted_before [unrouted_nets $block]
global_route -start_incremental
estimate_parasitics -placement
read_routed_parasitics $spef
b0_figures "A0"

# CLOCK TREE
# The tree is frozen and keeps its A0 wires. Its nets and the buffers and
# inverters that drive them are dont-touch, so that no repair buffers,
# resizes or removes them (the SLVT swaps after the route skip them too).
# Registers and clock gates are dont-use instead, so that no sink or gate of
# the tree changes its master, because a dont-touch cell stops the repair at
# its data pins: a dont-touch register stops the hold repair (RSZ-3009), and
# on r13 a dont-touch clock gate stopped the slew repair of its scan-enable
# net (RSZ-3006).
set clock_nets [clock_nets $block]
set clock_pins [dict create]
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
  dict set clock_pins $name [net_pins $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential]} {
      set_dont_use [get_lib_cells */[$master getName]]
    }
  }
}
utl::info FLW 997 "[dict size $clock_nets] clock nets and their buffers are dont-touch, registers and clock gates dont-use"

# TRANSITION
# The HB delay cells are kept for hold. As wire and slew buffers they cost 70
# to 85 ps each on the routed A0 paths.
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
repair_design -slew_margin $::env(B0_SLEW_MARGIN)
utl::info FLW 974 "[resize_for_slew $::env(B0_SLEW_MARGIN)] drivers resized for slew"
b0_figures "After transition repair"

# SETUP
# Buffers on the bank buses can cost setup where they sit on a near-critical
# path, so setup is repaired back to the margin. Buffer removal is skipped,
# because the incremental global router loses the merged nets (GRT-0013).
repair_timing -setup -setup_margin $::env(B0_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning
unset_dont_use $delay_cells

# HOLD
# Delay cells are inserted with setup protected by the margin. Where they
# would cost setup, the cells on the path are resized to slower ones instead.
repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) -setup_margin $::env(B0_SETUP_MARGIN)
utl::info FLW 975 "[resize_for_hold $::env(B0_HOLD_MARGIN) $::env(B0_SETUP_MARGIN)] cells resized for hold"
b0_figures "After hold repair"

# LEGALIZATION
# Only new and resized cells are legalized, so that every other cell stays put.
legalize_changed $block $before
check_clock_tree $block $clock_pins $before "The B0 repair"

# ROUTING
# The tools already strip the wires of a net whose pins change. A net keeps
# no wire either where one of its cells is new, moved or resized.
set changed [changed_cells $block $before]
set stripped 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
        break
      }
    }
  }
  if {[$net getWire] eq "NULL" && ![dict exists $unrouted_before [$net getName]]} {
    incr unrouted
  }
}
utl::info FLW 976 "[dict size $changed] cells added, resized or moved, $unrouted nets to route ($stripped stripped here)"
# The flow's incremental route stops on any overflow (GRT-0116, r7's first
# global route); a few gcells over are left to the detailed router.
global_route -end_incremental -allow_congestion
b0_figures "After legalization, estimated"

if {!$::env(B0_DETAILED_ROUTE)} {
  write_db $::env(RESULTS_DIR)/5_3_b0_unrouted.odb
  utl::info FLW 977 "B0_DETAILED_ROUTE is 0: stopped before detailed routing"
  exit
}

# WHOLE-DIE ROUTE
# On the routed r7, an incremental detailed route after a repair passed over
# the whole die anyway (20 minutes a pass) and stopped four times on pins of
# untouched cells without an access point (DRT-1231); stripping the failing
# cells' nets did not mend it (runs/r7_routed_repair.rst). With B0_ROUTE_ALL,
# every signal net outside the clock tree loses its wires and the detailed
# router routes the whole die on the global-route guides, as the A0 detailed
# route does. The clock nets keep their A0 wires. The detailed router rips up
# and rewrites every wire but a FIXED one, so they are FIXED for the route,
# ROUTED again after it and compared with their A0 sequence.
set kept [clock_wire_sequences $clock_nets]
if {$::env(B0_ROUTE_ALL)} {
  strip_signal_wires $block B0_ROUTE_ALL $kept
}
set_clock_wires $block $kept FIXED

set_thread_count $::env(B0_ROUTE_THREADS)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_b0_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  utl::error FLW 978 "Nets are left unrouted after the B0 repair"
}
set_thread_count $::env(NUM_CORES)

check_clock_tree $block $clock_pins $before "The B0 route"
set_clock_wires $block $kept ROUTED
compare_clock_wires $block $kept "the B0 route"

# B0 FIGURES
set database $::env(RESULTS_DIR)/5_3_b0.odb
write_db $database
extract_routed $database $::env(RESULTS_DIR)/5_3_b0.spef
read_routed_parasitics $::env(RESULTS_DIR)/5_3_b0.spef
b0_figures "B0"
