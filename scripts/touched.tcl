set limit_pct 3.0

proc load_block {path} {
  set database [odb::dbDatabase_create]
  if {![file exists $path] || [odb::read_db $database $path] eq "NULL"} {
    utl::error FLW 980 "cannot read $path"
  }
  return [[$database getChip] getBlock]
}

# Fill and taps are placed again by the flow, so they count nowhere.
proc placed_instances {block} {
  set instances [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    dict set instances [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$master isBlock]]
  }
  return $instances
}

set a0_block [load_block $::env(TOUCHED_A0_DB)]
set b0_block [load_block $::env(TOUCHED_B0_DB)]
set a0 [placed_instances $a0_block]
set b0 [placed_instances $b0_block]
if {[dict size $a0] == 0 || [dict size $b0] == 0} {
  utl::error FLW 981 "no placed instances to compare"
}

# INSTANCES ADDED, RESIZED, MOVED AND REMOVED
# A resized cell that legalization also moved counts once, as resized.
set count [dict create added 0 resized 0 moved 0 removed 0]
set macro_faults {}
dict for {name place} $a0 {
  lassign $place master x y orient macro
  if {![dict exists $b0 $name]} {
    set change removed
  } else {
    lassign [dict get $b0 $name] new_master new_x new_y new_orient
    if {$new_master ne $master} {
      set change resized
    } elseif {[list $new_x $new_y $new_orient] ne [list $x $y $orient]} {
      set change moved
    } else {
      continue
    }
  }
  dict incr count $change
  if {$macro} {
    lappend macro_faults "macro [string map {\\ ""} $name] $change"
  }
}
dict for {name place} $b0 {
  if {![dict exists $a0 $name]} {
    dict incr count added
    if {[lindex $place end]} {
      lappend macro_faults "macro [string map {\\ ""} $name] added"
    }
  }
}

set touched [tcl::mathop::+ {*}[dict values $count]]
set share [expr {100.0 * $touched / [dict size $a0]}]
puts [format "TOUCHED %d added, %d resized, %d moved, %d removed" \
  [dict get $count added] [dict get $count resized] [dict get $count moved] [dict get $count removed]]
puts [format "TOUCHED %d of %d A0 instances without fill and taps, %.2f%% (at most %.0f%%)" \
  $touched [dict size $a0] $share $limit_pct]

# MACRO PLACEMENT
# Outline, pins and the clock tree's cells and sinks are held by the sign-off
# configuration's frozen table, which does not look at the macros or at the
# clock wires.
foreach fault $macro_faults {
  puts "TOUCHED $fault"
}

# CLOCK WIRES
# Each clock net of A0 must have exactly its A0 wire sequence in B0.
source [file dirname [info script]]/../flow/eco_procs.tcl
set compared 0
set differing 0
set clock_faults {}
dict for {name net} [clock_nets $a0_block] {
  set b0_net [$b0_block findNet $name]
  if {$b0_net eq "NULL"} {
    lappend clock_faults "clock net [string map {\\ ""} $name] missing in B0"
    continue
  }
  incr compared
  if {[wire_sequence $net] ne [wire_sequence $b0_net]} {
    incr differing
    lappend clock_faults "clock net [string map {\\ ""} $name]: wires differ from A0"
  }
}
puts "TOUCHED $compared clock nets compared, $differing with wires that differ from A0, [expr {[llength $clock_faults] - $differing}] missing in B0"
foreach fault [lrange $clock_faults 0 19] {
  puts "TOUCHED $fault"
}

if {$share > $limit_pct || [llength $macro_faults] || [llength $clock_faults]} {
  puts "TOUCHED: FAIL"
  exit 1
}
puts "TOUCHED: PASS"
