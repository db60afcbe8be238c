# B0 PROCEDURES
# Shared by the B0 repair before the whole-die route (b0_eco.tcl), the
# routed ECO after it (b0_route_eco.tcl), the pin-access ECO
# (b0_pin_eco.tcl) and the threshold swaps on the routed database
# (b0_routed.tcl).

# ROUTED SESSION
# The routed ECO and the swaps open B0's routed database in a session of
# their own, on its extraction and the flow SDC, with the flow's dont-use list.
proc open_routed_b0 {database spef} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  source $::env(LAYER_PARASITICS_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  read_routed_parasitics $spef
  set ::clock_tree_built 1
  read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  set_propagated_clock [all_clocks]
}

# ROUTED PARASITICS
# Extraction rewrites the wires' encoding, which the detailed router then
# reads as broken connections, so it runs in a session of its own. The kit has
# one extraction corner, so every timing corner reads the same SPEF.
proc extract_routed {database spef} {
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -threads 1 -exit \
    $::env(BLOCK_FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
}

proc read_routed_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Pins over their slew limit at one corner, as {pin limit slew}
proc slew_violations {corner} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -corner $corner
  set report [utl::redirectStringEnd]
  set violations {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $line -> pin limit slew]} {
      utl::error FLW 971 "unread line in the slew report: $line"
    }
    lappend violations [list $pin $limit $slew]
  }
  return $violations
}

# The worst slew of a pin or port over both transitions and every corner
proc worst_slew {object} {
  utl::redirectStringBegin
  report_slews $object
  set report [utl::redirectStringEnd]
  set worst 0.0
  foreach {match rise fall} [regexp -all -inline {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $report] {
    set worst [expr {max($worst, $rise, $fall)}]
  }
  return $worst
}

proc clock_net_pins {} {
  set pins [dict create]
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      dict set pins [string map {\\ ""} [$iterm getName]] 1
    }
  }
  return $pins
}

proc b0_figures {label} {
  set clock_pins [clock_net_pins]
  foreach {corner name} {slow SS fast FF} {
    set data {}
    set clock 0
    set worst 0.0
    foreach violation [lsort -real -decreasing -index 2 [slew_violations $corner]] {
      lassign $violation pin limit slew
      if {[dict exists $clock_pins $pin]} {
        incr clock
      } else {
        lappend data $violation
      }
      set worst [expr {max($worst, $slew)}]
    }
    utl::info FLW 970 [format "%s at %s: setup WNS %.1f ps, hold WNS %.1f ps, %d data pins and %d clock pins over the slew limit, worst %.1f ps" \
      $label $name [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] [llength $data] $clock $worst]
    foreach violation [lrange $data 0 9] {
      utl::info FLW 979 [format "  data pin %s at %.1f ps" {*}[lreplace $violation 1 1]]
    }
  }
}

# A cell that the repair may resize or swap. Cells that drive clock nets are
# dont-touch from the start of the B0 repair.
proc resizable {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"
                && ![string match ICG* [$master getName]] && ![$inst isDoNotTouch]}]
}

# CLOCK TREE
proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] \
                        [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Every clock net must have its A0 pins, and none of its cells may be new,
# moved or resized, or its kept wires would no longer meet them.
proc check_clock_tree {block clock_pins before label} {
  set changed [changed_cells $block $before]
  dict for {name pins} $clock_pins {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pins $net] ne $pins} {
      utl::error FLW 996 "$label changed the pins of clock net $name"
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        utl::error FLW 996 "$label changed [[$iterm getInst] getName] on clock net $name"
      }
    }
  }
}

# The clock nets keep their A0 wires through every B0 route. The detailed
# router rips up and rewrites every wire but a FIXED one, so they are FIXED
# for a route, ROUTED again after it and compared with their sequence before.
proc clock_wire_sequences {clock_nets} {
  set kept [dict create]
  dict for {name net} $clock_nets {
    if {[$net getWire] ne "NULL"} {
      dict set kept $name [wire_sequence $net]
    }
  }
  return $kept
}

proc set_clock_wires {block kept type} {
  foreach name [dict keys $kept] {
    set_wire_type [$block findNet $name] $type
  }
}

proc compare_clock_wires {block kept label} {
  set moved {}
  dict for {name sequence} $kept {
    if {[wire_sequence [$block findNet $name]] ne $sequence} {
      lappend moved $name
    }
  }
  if {$moved ne {}} {
    utl::error FLW 998 "[llength $moved] clock nets lost their A0 wires in $label, first [lrange $moved 0 4]"
  }
  utl::info FLW 999 "[dict size $kept] clock nets keep their A0 wires through $label"
}

# THRESHOLD SWAPS ON THE ROUTED DATABASE
# The whole-die route changes the wires that the repair was judged on. On r12
# it left 24 data pins at SS up to 5 ps over 100 ps: a scan-enable net of 37
# clock-gate pins went from 78 to 104 ps with the same driver and loads and 8%
# more wire capacitance, and pins that the repair had left at 87 to 91 ps
# reached 101 to 103 ps. A cell is swapped to its SLVT twin of the same size,
# which has the routed cell's footprint and pins, so every wire stays as
# routed and the extraction still holds.
proc slvt_twin {cell} {
  set current [get_property $cell ref_name]
  if {![regsub {_(L|R)$} $current _SL twin]} {
    return ""
  }
  set library_cell [lindex [get_lib_cells -quiet */$twin] 0]
  if {$library_cell eq "" || [get_property $library_cell dont_use]} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL" || [$twin_master getWidth] != [$master getWidth]
      || [$twin_master getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

proc swap_to_twin {cell reason} {
  set current [get_property $cell ref_name]
  set twin [slvt_twin $cell]
  if {$twin eq ""} {
    return 0
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  lappend ::slvt_swaps [list $cell $current]
  utl::info FLW 987 "$reason: [get_full_name $cell] swapped from $current to $twin"
  return 1
}

# The driver of each pin over its slew limit is swapped. Each cell is tried
# once a round. A driver that is SLVT already gets a faster input instead:
# the cells that drive its inputs are swapped.
proc swap_drivers_to_slvt {} {
  set clock_pins [clock_net_pins]
  set swapped 0
  set seen [dict create]
  foreach corner $::env(CORNERS) {
    foreach violation [slew_violations $corner] {
      set name [lindex $violation 0]
      if {[dict exists $clock_pins $name]} {
        continue
      }
      # get_nets takes no port (STA-0100 on r13's B0), and the net of an
      # output port carries the port's name.
      set pin [get_pins -quiet $name]
      set net [expr {$pin ne "" ? [get_nets -of_objects $pin] : [get_nets $name]}]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        if {[dict exists $seen $cell_name] || ![resizable $cell]} {
          continue
        }
        dict set seen $cell_name 1
        if {[swap_to_twin $cell "$name at $corner"]} {
          incr swapped
          continue
        }
        set upstream 0
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          if {[dict exists $clock_pins [get_full_name $input]]} {
            continue
          }
          foreach source [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
            set source_cell [get_cells -of_objects $source]
            set source_name [get_full_name $source_cell]
            if {[dict exists $seen $source_name] || ![resizable $source_cell]} {
              continue
            }
            dict set seen $source_name 1
            if {[swap_to_twin $source_cell "$name at $corner, before $cell_name"]} {
              incr swapped
              incr upstream
            }
          }
        }
        if {!$upstream} {
          utl::warn FLW 989 "$name at $corner: $cell_name and the cells that drive it have no SLVT twin of their size"
        }
      }
    }
  }
  return $swapped
}

# The cells of the worst path to each endpoint under the setup margin are
# swapped, but none with a pin of less than hold_guard of hold slack, so that
# a faster cell cannot take a hold path below zero. The cells are named from
# the paths before any swap, since a swap invalidates the timer's paths, and
# a path found again by its endpoint alone can be another path group's.
proc swap_setup_paths {setup_margin hold_guard} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      lappend cells [list [get_full_name $cell] $endpoint]
    }
  }
  set swapped 0
  set seen [dict create]
  foreach entry $cells {
    lassign $entry cell_name endpoint
    set cell [get_cells $cell_name]
    if {[dict exists $seen $cell_name] || ![resizable $cell]} {
      continue
    }
    dict set seen $cell_name 1
    set guarded 0
    foreach cell_pin [get_pins -of_objects $cell] {
      set slack [get_property $cell_pin slack_min]
      if {$slack ne "" && $slack < $hold_guard} {
        set guarded 1
      }
    }
    if {!$guarded && [swap_to_twin $cell "setup at $endpoint"]} {
      incr swapped
    }
  }
  return $swapped
}

# ROUTED ECO ROUNDS
# Shared by the routed ECO (b0_route_eco.tcl) and the pin-access ECO
# (b0_pin_eco.tcl). stage names their reports and logs.

# The router's check runs in a session of its own (b0_markers.tcl). Its
# report is read back block by block; a block that does not read as a type,
# its sources and a box stops the stage, as does a count that differs from
# the one the check printed.
proc router_markers {database stage label} {
  set report $::env(REPORTS_DIR)/${stage}_markers_$label.rpt
  set output [exec env MARKERS_DB=$database MARKERS_REPORT=$report \
    openroad -no_init -no_splash -threads $::env(B0_ROUTE_THREADS) -exit \
    $::env(BLOCK_FLOW_DIR)/b0_markers.tcl 2>@ stderr]
  if {![regexp {MARKERS (\d+)} $output -> printed]} {
    utl::error FLW 912 "The router's check of $database printed no marker count"
  }
  return [read_marker_report $report $printed]
}

# Each marker as {type layer nets box}
proc read_marker_report {report printed} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set blocks [split [string map [list "violation type: " \x01] $text] \x01]
  if {[string trim [lindex $blocks 0]] ne ""} {
    utl::error FLW 913 "Unread text before the first marker in $report: [lindex $blocks 0]"
  }
  set markers {}
  foreach block [lrange $blocks 1 end] {
    if {![regexp {^([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$} \
          $block -> type sources x0 y0 x1 y1 layer]} {
      utl::error FLW 913 "Unread block in $report: $block"
    }
    set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]]
    lappend markers [list $type $layer $nets [list $x0 $y0 $x1 $y1]]
  }
  if {[llength $markers] != $printed} {
    utl::error FLW 914 "$report holds [llength $markers] markers, the check printed $printed"
  }
  return [lsort -unique $markers]
}

# Markers between two or more nets, neither a supply, and the signal nets of
# each that are not clock nets and so may be routed again
proc spacing_markers {block markers clock_nets} {
  set mended {}
  foreach marker $markers {
    set nets [lindex $marker 2]
    if {[llength $nets] < 2} {
      continue
    }
    set signals {}
    set supply 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 915 "No net $name of the marker $marker"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        set supply 1
      } elseif {![dict exists $clock_nets [$net getName]]} {
        lappend signals $net
      }
    }
    if {!$supply} {
      lappend mended [list $marker $signals]
    }
  }
  return $mended
}

proc route_b0_eco {block kept stage round} {
  set_clock_wires $block $kept FIXED
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stage}_drc_$round.rpt \
    -droute_end_iter $::env(B0_ECO_ROUTE_ITERATIONS) -verbose 1]
  route_with_access_retry $block $route_args ${stage}_route_$round $kept
  for {set antenna 0} {$antenna < 3 && [check_antennas]} {incr antenna} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    utl::error FLW 916 "Nets are left unrouted after $stage, round $round"
  }
  set_clock_wires $block $kept ROUTED
  compare_clock_wires $block $kept "$stage, round $round"
}

# One round: the nets (a dict by name) lose their wires, the markers to mend
# ({marker signals} each) carry a blockage while the die is routed again,
# and the router's check reads the written database. Returns its markers.
proc reroute_markers {block kept stage round nets mended output} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set blockages [marker_blockages $block $mended]
  route_b0_eco $block $kept $stage $round
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  write_db $output
  return [router_markers $output $stage round$round]
}

# A routing blockage on each marker's box on its layer, for the markers
# with a signal net to route again
proc marker_blockages {block mended} {
  set dbu [$block getDbUnitsPerMicron]
  set blockages {}
  foreach entry $mended {
    lassign $entry marker signals
    if {$signals eq {}} {
      continue
    }
    set layer [[ord::get_db_tech] findLayer [lindex $marker 1]]
    if {$layer eq "NULL"} {
      utl::error FLW 903 "No layer [lindex $marker 1] for the marker $marker"
    }
    lassign [lmap value [lindex $marker 3] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    # A box of no width or height (an end-of-line keep-out) gets one unit.
    if {$x1 <= $x0} {
      set x1 [expr {$x0 + 1}]
    }
    if {$y1 <= $y0} {
      set y1 [expr {$y0 + 1}]
    }
    lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  return $blockages
}

# The fill cells come back, and the database is written, extracted and
# timed again.
proc write_routed_eco {output spef label} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  write_db $output
  extract_routed $output $spef
  read_routed_parasitics $spef
  b0_figures $label
}
