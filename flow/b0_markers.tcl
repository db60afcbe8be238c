# ROUTER MARKERS OF A ROUTED DATABASE
# The detailed router's own check (drt::check_drc) on every wire of
# MARKERS_DB, written to MARKERS_REPORT. It runs in a session of its own,
# because it holds about 23 GB at this block's size (r13's B0), and the B0
# routed ECO then routes in a session that has not held it. The die is
# checked in four strips, one after another, and their reports are joined.
# Every wire is taken as ROUTED and the guides are cleared, since neither
# the database nor the guides are written back.
read_db $::env(MARKERS_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  if {[$net getWire] ne "NULL" && [$net getWireType] ne "ROUTED"} {
    $net setWireType ROUTED
  }
}
set die [$block getDieArea]
set strips 4
set width [expr {([$die dx] + $strips - 1) / $strips}]
set total 0
set report [open $::env(MARKERS_REPORT) w]
for {set strip 0} {$strip < $strips} {incr strip} {
  set x [expr {[$die xMin] + $strip * $width}]
  set part $::env(MARKERS_REPORT).$strip
  file delete $part
  drt::check_drc -box [list $x [$die yMin] [expr {min($x + $width, [$die xMax])}] [$die yMax]] \
    -output_file $part -marker_name b0_markers_$strip
  set category [$block findMarkerCategory b0_markers_$strip]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  if {$count > 0} {
    set stream [open $part]
    puts -nonewline $report [read $stream]
    close $stream
  }
  file delete $part
  incr total $count
}
close $report
puts "MARKERS $total"
