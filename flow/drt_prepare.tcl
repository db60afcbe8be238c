# LAST REPAIR ON GLOBAL ROUTES, BEFORE DETAILED ROUTING
# Run as the detailed-route stage's first step, on the global route's database.
# Two kinds of miss are left after the global route's own repair, and either
# would later call the routed repair, whose incremental route passes over the
# whole die (runs/r7_routed_repair.rst):
# - data pins over the slew limit, made by the setup and hold repair that runs
#   after the slew repair at global route (r8: 19 pins over 150 ps);
# - clock pins over sign-off's 60 ps at TT. The tree stage judges leaves on
#   placement estimates and splits a wide leaf once, at its middle sink, which
#   can leave a half as wide as before; some leaf buffers also stand 30 to
#   60 um from their registers. On r8's global routes a leaf at 147 um reached
#   142 ps at SS, and 10 pclk registers 75 ps behind a buffer 40 um away.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(BLOCK_FLOW_DIR)/clock_procs.tcl

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# A clock leaf is judged at the slow corner, at 65 ps. Leaves whose slew is
# wire-bound read almost the same at TT (r8: 75 ps at SS, 70 at TT); those
# whose slew is drive-bound read about 0.72 of it. At 70 ps, r8's worst clock
# pin read 69.7 ps here, 71.2 ps at SS after routing and 59.2 ps at TT in
# sign-off, 0.8 ps inside its 60 ps (runs/r8_route.rst); r9's last repair left
# pins at 71.0 ps behind BUFx4 leaves fed with 80 ps, which that margin does
# not carry.
set clock_slew_limit 65.0
# Sinks of one leaf that spread over more than this (width plus height) are
# parted at their widest gap. At 60 um, on r9, a BUFx12 leaf
# (clkbuf_leaf_81_clk_regs) stood beside seven of its registers and 48 um from
# the other three, a span of 58.5 um, and they read 95.9 ps at SS after it was
# upsized; 40 um parts such a leaf.
set clock_span_limit [expr {40 * $micron}]
# A leaf buffer farther than this from the centre of its sinks moves there.
set clock_reach [expr {20 * $micron}]

# A leaf buffer drives no other buffer: its sinks are registers, clock gates
# and the tree's load inverters. Buffers that drive other buffers are left as
# the tree builder placed them. On r8 this step also
# parted three tree nodes (clkbuf_4_5__f_clk_regs and two more), taken for
# leaves because an inverter of the tree's load cells hangs on each; their
# lighter copies clock whole subtrees earlier, and 4 of r8's 115 routed
# setup misses are captured behind them (runs/r8_route.rst).
proc clock_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc drives_buffer {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_leaves {block} {
  set leaves {}
  foreach inst [clock_buffers $block] {
    if {![drives_buffer $inst]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# A tree node can also drive sinks of its own: on r9 ``clkbuf_leaf_48_clk``
# drove three clock gates spread over 147 um besides two macro clock buffers
# and a delay buffer, and the worst clock pin, 172.3 ps at SS, sat behind it
# (runs/r9_global_route.rst). Such a node is no leaf, so it is neither moved
# nor upsized. Its end sinks (registers and clock gates; buffers and the
# tree's load inverters are not end sinks) are judged by themselves, and a
# group of them farther than the reach from the node gets a copy of it at its
# centre, fed from the node's input; the node and its other sinks stay.
proc end_sink {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[$iterm isInputSignal] && ![string match BUF* $master] && ![string match INV* $master]}]
}

proc mixed_nodes {block} {
  set nodes {}
  foreach inst [clock_buffers $block] {
    if {![drives_buffer $inst]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[end_sink $iterm]} {
        lappend nodes $inst
        break
      }
    }
  }
  return $nodes
}

proc end_sink_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[end_sink $iterm]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  return $worst
}

proc part_node {block inst span_limit reach} {
  set output [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[end_sink $iterm]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  lassign [$inst getLocation] buffer_x buffer_y
  set name [$inst getName]
  set copies 0
  set index 0
  foreach group [sink_groups $sinks $span_limit] {
    lassign [centre $group] x y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > $reach} {
      copy_driver $block $inst "_end$index" $group $x $y
      incr copies
    }
    incr index
  }
  if {$copies > 0} {
    utl::info FLW 957 "$name: $copies groups of its [llength $sinks] end sinks given a copy of it"
  }
  return $copies
}

proc report_clock_slew {label limit} {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  utl::info FLW 950 [format "%s: %d clock pins over %.0f ps at SS, worst %.1f ps at %s" \
    $label $over $limit $worst $worst_pin]
}

proc report_figures {label} {
  utl::info FLW 951 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The group nearest the buffer keeps it, and the buffer moves to that group's
# centre when it stands farther than the reach. Each other group gets a copy
# of the buffer at its centre, fed from the same net.
proc place_leaf {block inst span_limit reach} {
  set sinks [net_sinks [[$inst findITerm Y] getNet]]
  if {$sinks eq {}} {
    return 0
  }
  lassign [$inst getLocation] buffer_x buffer_y
  set groups [sink_groups $sinks $span_limit]
  lassign [nearest_group $groups $buffer_x $buffer_y] nearest nearest_distance

  set name [$inst getName]
  set changed 0
  if {$nearest_distance > $reach} {
    lassign [centre [lindex $groups $nearest]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 952 [format "%s moved %.1f um to its registers" $name [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]]
    set changed 1
  }
  set index 0
  foreach group $groups {
    if {$index != $nearest} {
      lassign [centre $group] x y
      copy_driver $block $inst "_part$index" $group $x $y
      set changed 1
    }
    incr index
  }
  if {[llength $groups] > 1} {
    utl::info FLW 953 "$name parted into [llength $groups] groups of [llength $sinks] sinks"
  }
  return $changed
}

puts "Before the last repair on global routes"
report_tns
report_check_types -max_slew -max_capacitance -violators -max_count 5
report_figures "Before the last repair"
report_clock_slew "Before the last repair" $clock_slew_limit
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]

# Clock gates come first, then the leaves that feed them: a larger gate and a
# gate's copy load their leaf. On r11, with the leaves first, the copy of a
# parted gate read 87.4 ps at its clock pin behind a leaf judged before it.
# CLOCK GATES: DRIVE
# A split gate drives its registers itself (clock_procs.tcl); one whose
# registers are over the limit on the global routes is made larger, one size
# a round, each round in an incremental window of its own and judged on the
# global routes. On r11 one window whose later rounds were judged on the
# placement estimate raised 724 gate sizes and read no gate over 65 ps (worst
# 62.0 ps), and the global routes after it read 1,616 clock pins over 65 ps
# at SS (worst 82.1 ps).
set gates_sized 0
for {set round 1} {$round <= 4} {incr round} {
  global_route -start_incremental
  set raised [raise_slow_gates $block $clock_slew_limit]
  pad_clock_cells
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_drt_gates.rpt
  estimate_parasitics -global_routing
  utl::info FLW 967 "Round $round: $raised clock gates over $clock_slew_limit ps at SS raised one size"
  incr gates_sized $raised
  if {$raised == 0} {
    break
  }
}
report_gates $clock_slew_limit $gates_sized
report_clock_slew "After sizing clock gates" $clock_slew_limit

# CLOCK GATES: PART
# A gate still over the limit at its largest size is parted: the half of its
# registers farther along the longer side of their box gets a copy of the
# gate, on the same clock, enable and test-enable nets, and each half has its
# gate at its centre. On r11, after the rounds above, 32 gates at ICGx5 stayed
# over 65 ps at SS (worst 79.2 ps, u_frame_builder.g_rsn[10]) and 394 clock
# pins with them.
proc part_gate {block inst} {
  set sinks [net_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] < 2} {
    return 0
  }
  lassign [sink_box $sinks] width height
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set kept [lrange $sorted 0 [expr {$half - 1}]]
  set moved [lrange $sorted $half end]
  set name [$inst getName]
  set copy [copy_gate $block $inst "${name}_part" "${name}_part_net" $moved]
  lassign [centre $kept] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lassign [centre $moved] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return 1
}

set slow_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx5_ASAP7_75t_L" && [gate_slew $inst] > $clock_slew_limit} {
    lappend slow_gates $inst
  }
}
global_route -start_incremental
set parted 0
foreach inst $slow_gates {
  incr parted [part_gate $block $inst]
}
global_connect
pad_clock_cells
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_drt_gates_part.rpt
estimate_parasitics -global_routing
utl::info FLW 968 "$parted clock gates at ICGx5 over $clock_slew_limit ps at SS parted in two"
report_gates $clock_slew_limit $gates_sized
report_clock_slew "After parting clock gates" $clock_slew_limit


# CLOCK LEAVES: PLACE AND PART
set slow_leaves {}
foreach inst [clock_leaves $block] {
  if {[leaf_slew $inst] > $clock_slew_limit} {
    lappend slow_leaves $inst
  }
}
set slow_nodes {}
foreach inst [mixed_nodes $block] {
  if {[end_sink_slew $inst] > $clock_slew_limit} {
    lappend slow_nodes $inst
  }
}
global_route -start_incremental
set changed 0
foreach inst $slow_leaves {
  incr changed [place_leaf $block $inst $clock_span_limit $clock_reach]
}
utl::info FLW 954 "[llength $slow_leaves] clock leaves over $clock_slew_limit ps at SS, $changed moved or parted"
set node_copies 0
foreach inst $slow_nodes {
  incr node_copies [part_node $block $inst $clock_span_limit $clock_reach]
}
utl::info FLW 958 "[llength $slow_nodes] tree nodes with end sinks over $clock_slew_limit ps at SS, $node_copies copies for their far sinks"
global_connect
pad_clock_cells
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_drt_clock.rpt
estimate_parasitics -global_routing
report_clock_slew "After placing and parting leaves" $clock_slew_limit

# CLOCK LEAVES: DRIVE
# A leaf still over the limit has a compact group; its buffer is made larger,
# in two steps. So is a tree node whose end sinks are still over it: on r9,
# after the copies above, the three worst clock pins (81.3 ps at SS) were
# clock gates within 9 um of their node, a BUFx4 (clkbuf_leaf_106_clk) that
# also drives three buffers over 60 um.
foreach {from to} {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
  set master [[ord::get_db] findMaster $to]
  set resized 0
  set slow {}
  foreach inst [clock_leaves $block] {
    if {[[$inst getMaster] getName] eq $from && [leaf_slew $inst] > $clock_slew_limit} {
      lappend slow $inst
    }
  }
  foreach inst [mixed_nodes $block] {
    if {[[$inst getMaster] getName] eq $from && [end_sink_slew $inst] > $clock_slew_limit} {
      lappend slow $inst
    }
  }
  global_route -start_incremental
  foreach inst $slow {
    $inst swapMaster $master
    incr resized
  }
  pad_clock_cells
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_drt_resize.rpt
  utl::info FLW 955 "$resized leaf buffers and tree nodes over $clock_slew_limit ps at SS resized from $from to $to"
  estimate_parasitics -global_routing
}
report_clock_slew "After resizing leaves" $clock_slew_limit

# DATA SLEW, SETUP AND HOLD
# Slew is repaired with the flow's margin. Setup and hold are repaired only
# where the steps above left them short: setup under the flow's margin, hold
# below what the global route's repair had reached, since hold repair spends
# over 20 minutes at this size when it cannot reach its margin (r8).
# The cell and net edits above leave nets marked for new parasitics that the
# global-route estimate does not clear, and the resizer then refuses to start
# (EST-0104). An estimate from placement clears them; the global-route estimate
# then replaces it.
estimate_parasitics -placement
global_route -start_incremental
estimate_parasitics -global_routing
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
repair_design_helper
# Buffer removal is skipped, as in the routed repair: on r10 it removed a
# buffer before a pool macro's data input (setup -10.9 -> -530.8 ps on
# wd_in[39]), and the incremental route then stopped on an edge whose usage
# had run below zero (GRT-0228, usage 65535).
if {[sta::worst_slack_cmd max] * 1e12 < $::env(SETUP_SLACK_MARGIN)} {
  repair_timing_helper -setup -skip_buffer_removal
}
unset_dont_use $delay_cells
set hold_now [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$hold_now < min($hold_before, $::env(HOLD_SLACK_MARGIN)) - 0.5} {
  repair_timing_helper -hold
}
pad_clock_cells
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_drt.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "After the last repair on global routes"
report_tns
report_check_types -max_slew -max_capacitance -violators -max_count 5
report_figures "After the last repair"
report_clock_slew "After the last repair" $clock_slew_limit
write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
