# Procedures shared by the routed repair (flow/eco.tcl) and the B0 ECO
# (flow/b0_eco.tcl): a snapshot of every cell's master, location and
# orientation, legalization of changed cells only, and the cells that changed
# between two snapshots. The clock-tree procedures serve B0 and its check
# scripts/touched.tcl. Both routed stages and B0's routed ECO
# (flow/b0_route_eco.tcl) route with the access retry at the end.

proc placement_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Cells that are neither new, moved nor resized are locked while the
# detailed placer runs, so that only the changed cells move.
proc legalize_changed {block before} {
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Names of the cells that are new, moved or resized since the snapshot
proc changed_cells {block before} {
  set after [placement_snapshot $block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Signal nets with two or more pins and no global-route guide. The detailed
# router routes a net only on its guides, so a whole-die route of the B0 ECO
# first checks that none is left without.
proc unguided_nets {block} {
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  return $unguided
}

# Every signal net loses its wires, so that the detailed router routes the
# whole die on its guides; a net without a guide stops the stage first. Nets
# named in kept (a dict keyed by net name) keep their wires.
proc strip_signal_wires {block label {kept {}}} {
  set unguided [unguided_nets $block]
  if {$unguided ne {}} {
    utl::error FLW 983 "$label: [llength $unguided] signal nets have no global-route guide, first [lrange $unguided 0 4]"
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
        && ![dict exists $kept [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 982 "$label: $destroyed more nets lose their wires, and the whole die is routed on its guides"
}

# CLOCK TREE
# Clock nets as the database marks them: nets of type CLOCK, nets on a pin
# of use CLOCK (register and clock-gate CLK), and every net that feeds one of
# them through the clock pin of a gate or through a cell with a single input
# (buffer or inverter). Returns a dict of net name to net.
proc clock_nets {block} {
  set nets [dict create]
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      dict set nets [$net getName] $net
      lappend pending $net
    }
  }

  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inputs {}
      set clock_inputs {}
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend clock_inputs $iterm
          }
        }
      }
      if {$clock_inputs eq {} && [llength $inputs] == 1} {
        set clock_inputs $inputs
      }
      foreach iterm $clock_inputs {
        set source [$iterm getNet]
        if {$source ne "NULL" && [$source getSigType] ni {POWER GROUND}
            && ![dict exists $nets [$source getName]]} {
          dict set nets [$source getName] $source
          lappend pending $source
        }
      }
    }
  }
  return $nets
}

# The opcode that a wire decoder reads (next) or sees ahead (peek), by name
proc wire_op {decoder {look peek}} {
  set op [$decoder $look]
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    if {$op == [set ::odb::dbWireDecoder_$name]} {
      return $name
    }
  }
  utl::error FLW 994 "unknown wire opcode $op"
}

# The decoded sequence of a net's wire: each path with its layer and rule,
# its points with their extensions, vias, patches and pin references. The
# wire type is left out, because B0 marks the clock wires FIXED for its route.
proc wire_sequence {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set sequence {}
  while {[set op [wire_op $decoder next]] ne "END_DECODE"} {
    switch $op {
      PATH {
        lappend sequence [list path [[$decoder getLayer] getName]]
      }
      JUNCTION {
        lappend sequence [list junction [$decoder getJunctionValue]]
      }
      SHORT - VWIRE {
        lappend sequence [list [string tolower $op] [[$decoder getLayer] getName] [$decoder getJunctionValue]]
      }
      POINT {
        lappend sequence [list point {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend sequence [list point {*}[$decoder getPoint_ext]]
      }
      VIA {
        lappend sequence [list via [[$decoder getVia] getName]]
      }
      TECH_VIA {
        lappend sequence [list via [[$decoder getTechVia] getName]]
      }
      RECT {
        lappend sequence [list rect {*}[wire_rect $decoder $wire]]
      }
      ITERM {
        lappend sequence [list iterm [[$decoder getITerm] getName]]
      }
      BTERM {
        lappend sequence [list bterm [[$decoder getBTerm] getName]]
      }
      RULE {
        lappend sequence [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
      }
    }
  }
  return $sequence
}

# The four offsets of a patch (RECT): the decoder's getRect has no Tcl
# wrapper, so they are read from the wire data at the opcode's index.
proc wire_rect {decoder wire} {
  set index [$decoder getJunctionId]
  return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

proc raw_wire {wire} {
  set raw {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend raw [$wire getOpcode $index] [$wire getData $index]
  }
  return $raw
}

# The wire of a net is encoded again, op for op, with every path of the given
# type (FIXED or ROUTED). The detailed router neither rips up nor rewrites a
# net whose wire is FIXED. Any change to the encoding other than the type
# bits (mask 0xE0) of the PATH, SHORT, JUNCTION and VWIRE opcodes (0, 1, 2
# and 13) stops the stage.
proc set_wire_type {net type} {
  set wire [$net getWire]
  set before [raw_wire $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set op [wire_op $decoder next]] ne "END_DECODE"} {
    switch $op {
      PATH - SHORT - VWIRE {
        set step [dict get {PATH newPath SHORT newPathShort VWIRE newPathVirtualWire} $op]
        if {$op eq "PATH"} {
          lappend step [$decoder getLayer] $type
        } else {
          lappend step [$decoder getJunctionValue] [$decoder getLayer] $type
        }
        if {[wire_op $decoder] eq "RULE"} {
          wire_op $decoder next
          lappend step [$decoder getRule]
        }
      }
      JUNCTION {
        set junction [$decoder getJunctionValue]
        set rule {}
        if {[wire_op $decoder] eq "RULE"} {
          wire_op $decoder next
          set rule [$decoder getRule]
        }
        if {[wire_op $decoder next] eq "POINT_EXT"} {
          set step [list newPathExt $junction [lindex [$decoder getPoint_ext] 2] $type {*}$rule]
        } else {
          set step [list newPath $junction $type {*}$rule]
        }
      }
      POINT {
        set step [list addPoint {*}[$decoder getPoint]]
      }
      POINT_EXT {
        set step [list addPoint {*}[$decoder getPoint_ext]]
      }
      VIA {
        set step [list addVia [$decoder getVia]]
      }
      TECH_VIA {
        set step [list addTechVia [$decoder getTechVia]]
      }
      RECT {
        set step [list addRect {*}[wire_rect $decoder $wire]]
      }
      ITERM {
        set step [list addITerm [$decoder getITerm]]
      }
      BTERM {
        set step [list addBTerm [$decoder getBTerm]]
      }
      RULE {
        continue
      }
    }
    lappend steps $step
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    $encoder {*}$step
  }
  $encoder end

  set after [raw_wire $wire]
  set same [expr {[llength $after] == [llength $before]}]
  foreach {old_op old_data} $before {new_op new_data} $after {
    if {$same} {
      set path [expr {($old_op & 0x1F) in {0 1 2 13}}]
      set same [expr {$old_data == $new_data
                      && ($old_op == $new_op || ($path && ($old_op & 0x1F) == ($new_op & 0x1F)))}]
    }
  }
  if {!$same} {
    utl::error FLW 995 "The wire of [$net getName] could not be encoded again as $type without other change"
  }
}

# DETAILED ROUTE WITH ACCESS RETRY
# The detailed router can stop on a pin of an untouched net that has lost its
# access point (DRT-1231, r7's first routed repair: a scan enable pin of
# u_frame_builder, with no new or moved cell within 30 um in its row). On r7
# the nets of that pin's cell lost their wires and routing started again, and
# the fourth start stopped on the same pin as the third
# (runs/r7_routed_repair.rst). On r13's B0 routed ECO the pin (the
# scan-enable pin of u_rsp_linker.app_len[4], an M2 strap under six M3 wires
# of other nets) stopped the route with and without fill cells, while the
# whole-die route, with no signal wire present, had found its access. So
# every signal net with a wire on M1 to M3 over the pin's cell loses it too,
# besides the cell's own nets, and routing starts again, at most five times.
# Nets named in kept (B0's clock nets) keep their wires.
proc nets_over_cells {block insts kept} {
  set boxes [lmap inst $insts {$inst getBBox}]
  set nets [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set point [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $kept [$net getName]]} {
      continue
    }
    $paths begin [$net getWire]
    while {![dict exists $nets [$net getName]] && [$paths getNextPath $path]} {
      while {[$paths getNextShape $point]} {
        set shape [odb::dbWirePathShape_shape_get $point]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [[expr {$via eq "NULL" ? [$shape getVia] : $via}] getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 3} {
          continue
        }
        foreach box $boxes {
          if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]
              && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# The routed signal nets on the cells' pins and over the cells, kept aside
proc nets_on_or_over_cells {block insts kept} {
  set nets [nets_over_cells $block $insts $kept]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
          && ![dict exists $kept [$net getName]]} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

proc route_with_access_retry {block route_args log_name {kept {}}} {
  for {set attempt 1} {1} {incr attempt} {
    set route_log $::env(LOG_DIR)/${log_name}_$attempt.log
    set failed [catch {tee -file $route_log [list detailed_route {*}$route_args]} message]
    set stream [open $route_log]
    set output [read $stream]
    close $stream
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$pins eq {} || $attempt > 5} {
      error $message
    }
    set insts {}
    foreach {line pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 949 "No cell for the pin without access point: $pin"
      }
      lappend insts $inst
    }
    set nets [nets_on_or_over_cells $block $insts $kept]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach {line pin} $pins {
      utl::warn FLW 945 "Attempt $attempt: $pin had no access point"
    }
    utl::warn FLW 902 "Attempt $attempt: [llength $nets] nets on or over [llength $insts] cells are routed again"
  }
}
