set block [ord::get_db_block]

# ROUTED PARASITICS
# The kit has one extraction corner, so the same SPEF is read for both
# timing corners. Read once, the fast corner would keep the slow delays.
proc read_spef_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc read_routed_parasitics {database spef} {
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -threads 1 -exit \
    $::env(BLOCK_FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  read_spef_corners $spef
}

proc routed_figures {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  utl::info FLW 940 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0}]
}

set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_2_route.spef
read_routed_parasitics $::env(RESULTS_DIR)/5_2_route.odb $spef
report_tns
report_check_types -max_slew -max_capacitance -violators -max_count 20

# The tree's buffer inputs are judged against 85 ps, 15 ps under B0's data
# limit of 100 ps, which the tree must meet as A0 leaves it (see CLOCK TREE
# NETS below).
source $::env(BLOCK_FLOW_DIR)/eco_procs.tcl
source $::env(BLOCK_FLOW_DIR)/clock_procs.tcl
set tree_slew_limit 85.0
set slow_tree_buffers {}
dict for {name net} [clock_nets $block] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set slew [leaf_slew $inst]
      if {$slew > $tree_slew_limit} {
        lappend slow_tree_buffers $inst $slew
      }
    }
  }
}

if {![routed_figures "After detailed routing"] && $slow_tree_buffers eq {}} {
  utl::info FLW 941 "No repair needed after detailed routing"
  return
}

# REPAIR
proc pin_list {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [pin_list $net]
  }
  return $pins
}

# The flow's fill stage sets no dont-use list of its own, so the flow's list
# is applied here before any repair.
set_dont_use $::env(DONT_USE_CELLS)

set before [placement_snapshot $block]
set pins_before [net_pins $block]
global_route -start_incremental

# CLOCK TREE NETS
# The last repair before detailed routing places each copy of a parted leaf
# at its group's centre, fed from the net above, and judges that net no more.
# On r13 one such net (clknet_5_23__leaf_clk, 25 buffer inputs on 275 um of
# wire) read 210 ps at SS at a copy 144 um from its buffer, over sign-off's
# 150 ps, and 18 pins of the tree read over B0's 100 ps, which B0 cannot mend
# because it keeps A0's tree. Every net of the tree whose buffer inputs read
# over the limit on the routed extraction is parted: its sinks are grouped
# within 40 um, the group nearest its buffer stays, and every other group gets
# a copy of the buffer, fed from the buffer's input and placed halfway between
# the buffer and the group's centre, so that neither net carries the whole
# distance. The estimate from placement read the same net at 127 ps, so only
# the extraction after the route shows what the parting gained.
set tree_copies 0
foreach {inst slew} $slow_tree_buffers {
  set sinks [net_sinks [[$inst findITerm Y] getNet]]
  lassign [$inst getLocation] buffer_x buffer_y
  set groups [sink_groups $sinks [expr {40 * [$block getDbUnitsPerMicron]}]]
  set nearest [lindex [nearest_group $groups $buffer_x $buffer_y] 0]
  set index 0
  foreach group $groups {
    if {$index != $nearest} {
      lassign [centre $group] x y
      copy_driver $block $inst "_far$index" $group [expr {($x + $buffer_x) / 2}] [expr {($y + $buffer_y) / 2}]
      incr tree_copies
    }
    incr index
  }
  utl::info FLW 930 [format "%s: %d sinks in %d groups, worst %.1f ps at SS" \
    [$inst getName] [llength $sinks] [llength $groups] $slew]
}
utl::info FLW 929 "[expr {[llength $slow_tree_buffers] / 2}] tree buffers with inputs over $tree_slew_limit ps at SS, $tree_copies copies for their far sinks"

# PORT BUFFERS
# The placer stood the buffers of the xc_ outputs about 80 um from their
# pins, beside the logic that feeds them. On r13 xc_xid[6] read 166 ps at SS
# (limit 150 ps) on a 79 um wire, which a larger buffer barely helps (BUFx8:
# 141 ps) and which repair_design left as it was. A port buffer whose output
# reads over the slew repair's target (120 ps, 20% under the limit) moves
# halfway to its pin, so that the net before it takes half of the wire, and
# the slew repair below can still buffer that net.
set port_slew_limit 120.0
set moved_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"
      || [get_property [get_ports [$bterm getName]] slew_max] <= $port_slew_limit} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set pin [$bterm getBBox]
      lassign [$inst getLocation] buffer_x buffer_y
      $inst setLocation [expr {([$pin xMin] + $buffer_x) / 2}] [expr {([$pin yMin] + $buffer_y) / 2}]
      $inst setPlacementStatus PLACED
      utl::info FLW 928 [format "%s: %s moves halfway to its pin" [$bterm getName] [$inst getName]]
      incr moved_ports
    }
  }
}
utl::info FLW 927 "$moved_ports port buffers over $port_slew_limit ps at SS moved toward their pins"

# New and split nets take estimates from placement (Steiner trees); every other
# net keeps its extracted parasitics. r7's first repair ran new nets on
# wire-load models (EST-0027). Global-route estimates were used next, and on
# r8 repair_design stopped after 5 minutes on a net whose global route in the
# routed database reached one of its two pins (RSZ-0074, place37025/Y); an
# estimate from placement needs no global route.
estimate_parasitics -placement
read_spef_corners $spef

# The HB delay cells are kept for hold. As wire and slew buffers they cost
# 70 to 85 ps each on the worst routed paths of r6.
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
# Buffer removal is skipped, because the incremental global route loses the
# nets that it merges (GRT-0013).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
unset_dont_use $delay_cells
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells are legalized, so that the routed cells stay put.
legalize_changed $block $before

# A net loses its wires and is routed again when its pins changed, or when one
# of its cells is new, moved or resized.
set changed [changed_cells $block $before]
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [pin_list $net] ne [dict get $pins_before $name]}]
  foreach iterm [$net getITerms] {
    if {$touched} {
      break
    }
    set touched [dict exists $changed [[$iterm getInst] getName]]
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 942 "$rerouted nets routed again after repair"
# The flow's incremental route stops on any overflow (GRT-0116, r7's first
# global route); a few gcells over are left to the detailed router.
global_route -end_incremental -allow_congestion

# ROUTE THE WHOLE DIE
# On r7 and on r11 the incremental detailed route after the repair stopped on
# pins of untouched cells without an access point (DRT-1231) and started again
# with their cells' nets stripped; on r11 each of its first three starts,
# about 20 minutes apart at 8 threads and each a pass over the whole die,
# stopped on new pins (runs/r11_route.rst). With ECO_ROUTE_ALL every signal net loses its
# wires and the whole die is routed on its guides, as in the detailed-route
# stage (seven passes in 59 minutes on r11 at 14 threads).
if {$::env(ECO_ROUTE_ALL)} {
  strip_signal_wires $block ECO_ROUTE_ALL
}

write_db $::env(RESULTS_DIR)/5_3_eco_unrouted.odb

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
route_with_access_retry $block $route_args 5_3_eco_route
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  utl::error FLW 943 "Nets are left unrouted after the repair"
}

set database $::env(RESULTS_DIR)/5_3_eco.odb
write_db $database
read_routed_parasitics $database $::env(RESULTS_DIR)/5_3_eco.spef
report_tns
routed_figures "After repair"
