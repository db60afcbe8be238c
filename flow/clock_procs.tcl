# Procedures shared by the tree stage (cts_repair.tcl), the last repair
# before detailed routing (drt_prepare.tcl) and the routed repair (eco.tcl).

# The worst slew at the input pins that a clock buffer (output Y) or a clock
# gate (output GCLK) drives
proc leaf_slew {inst {output Y}} {
  set worst 0.0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  return $worst
}

# The input pins of a net, each as {iterm x y}
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# A copy of a clock gate, on the same clock, enable and test-enable nets,
# that drives a new clock net taking the sinks of a group ({iterm x y} each).
# The caller places it. Used by the gate split before the tree and by the
# last repair before detailed routing.
proc copy_gate {block gate name net_name group} {
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  if {$copy eq "NULL"} {
    utl::error FLW 969 "No copy $name of clock gate [$gate getName] could be made"
  }
  foreach pin {CLK ENA SE} {
    set input [[$gate findITerm $pin] getNet]
    if {$input ne "NULL"} {
      [$copy findITerm $pin] connect $input
    }
  }
  set net [odb::dbNet_create $block $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 969 "No net $net_name for the copy of clock gate [$gate getName] could be made"
  }
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $copy
}

# Width and height of the box of a list of sinks {iterm x y}
proc sink_box {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Sinks are parted recursively at the widest gap along the longer side of
# their box until each part spans at most the limit.
proc sink_groups {sinks limit} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  lassign [sink_box $sinks] width height
  if {$width + $height <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 0
  set widest -1
  for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
    set gap [expr {[lindex $sorted [expr {$i + 1}] $axis] - [lindex $sorted $i $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [sink_groups [lrange $sorted 0 $cut] $limit] \
                 [sink_groups [lrange $sorted [expr {$cut + 1}] end] $limit]]
}

proc centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# The index of the group whose centre is nearest to x, y, and its distance
proc nearest_group {groups x y} {
  set nearest 0
  set nearest_distance -1
  set index 0
  foreach group $groups {
    lassign [centre $group] group_x group_y
    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  return [list $nearest $nearest_distance]
}

# A copy of a clock buffer, fed from its input, takes a group of its sinks
# and stands at x, y. Copy and net are named after the buffer and its net.
proc copy_driver {block inst suffix group x y} {
  set output [[$inst findITerm Y] getNet]
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]$suffix"]
  set net [odb::dbNet_create $block "[$output getName]$suffix"]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
}

# CLOCK CELL PADDING
# On r8 the detailed router's last markers sat in two heaps of split clock
# gates beside their BUFx12 tree buffers, and its tail passes to 0 markers
# took about an hour (runs/r8_route.rst). Clock gates and clock buffers get
# one empty site on each side at every legalization from the tree stage to the
# last repair before detailed routing, so that their pins keep room for
# access. The padding lives in the session, so each stage sets it again before
# it legalizes. The routed repair and the B0 ECO legalize their new cells
# without it.
proc pad_clock_cells {} {
  set cells [concat [get_cells -quiet -filter "ref_name =~ ICG*" *] [get_cells -quiet -filter "ref_name =~ BUF*" clkbuf_*]]
  set_placement_padding -instances $cells -left 1 -right 1
  utl::info FLW 956 "[llength $cells] clock gates and clock buffers padded by one site on each side"
}

# CLOCK GATE DRIVE
# The tree is built from the clock ports only (-clk_nets in CTS_ARGS), so each
# split gate drives its registers (at most 20) itself, with no tree of its own
# below it. A gate whose registers then see a slow clock is made larger, one
# size a round, up to ICGx5. The caller estimates the parasitics again with
# the estimate of its stage.
proc gate_slew {inst} {
  return [leaf_slew $inst GCLK]
}

# One round: every gate over the limit is raised one size. Returns the count.
proc raise_slow_gates {block limit} {
  set next [dict create ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L \
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L]
  set slow {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $next $name] && [gate_slew $inst] > $limit} {
      lappend slow [list $inst [dict get $next $name]]
    }
  }
  foreach entry $slow {
    lassign $entry inst to
    $inst swapMaster [[ord::get_db] findMaster $to]
  }
  return [llength $slow]
}

proc report_gates {limit sized} {
  set worst 0.0
  set over 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set slew [gate_slew $inst]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        incr over
      }
    }
  }
  utl::info FLW 959 [format "%d clock gate sizes raised; %d gates over %.1f ps at SS, worst %.1f ps" $sized $over $limit $worst]
}

# Up to four rounds, each judged on the estimate that the caller names
proc size_gates {block limit estimate} {
  set sized 0
  for {set round 1} {$round <= 4} {incr round} {
    set raised [raise_slow_gates $block $limit]
    if {$raised == 0} {
      break
    }
    incr sized $raised
    {*}$estimate
  }
  report_gates $limit $sized
}
