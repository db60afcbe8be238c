# The B0 ECO stages read the detailed router's marker report. A report in
# the router's format must read block by block, and a block that does not
# read, text before the first marker or a count that differs from the
# printed one must stop the stage with its message.
source flow/b0_procs.tcl
set folder $::env(MARKER_CASES_OUT)
file mkdir $folder

proc write_report {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

set good "violation type: Short
\tsrcs: net:_050726_ net:clock_gate_split_net_816
\tbbox = (69.7810, 19.9260) - (69.8270, 19.9440) on Layer M2
violation type: Metal Spacing
\tsrcs: net:net29643
\tbbox = (65.8440, 39.2450) - (65.8620, 39.2530) on Layer M3
violation type: Corner Spacing
\tsrcs: net:u_frame_builder.g_rsn\\\[17\\\].rsn_clk net:u_frame_builder.g_rsn\\\[30\\\].rsn_clk
\tbbox = (73.4330, 9.9600) - (73.4360, 9.9840) on Layer M4
"

# CASES
# Each case: report text, printed count, and the message id that must stop it
# (none for a report that must read).
set cases [list \
  good $good 3 none \
  empty "" 0 none \
  unread_block [string map {"bbox = (65.8440" "box (65.8440"} $good] 3 FLW-0913 \
  text_before "\[INFO DRT-0000\] check\n$good" 3 FLW-0913 \
  count_differs $good 4 FLW-0914 \
]

set failed 0
foreach {name text printed expected} $cases {
  set path $folder/$name.rpt
  write_report $path $text
  set stopped [catch {read_marker_report $path $printed} result]
  if {$expected eq "none"} {
    if {$stopped || [llength $result] != $printed} {
      puts "MARKER REPORT case $name: expected $printed markers, got: $result"
      set failed 1
    } else {
      puts "MARKER REPORT case $name: $printed markers read"
    }
  } elseif {!$stopped || ![string match "*$expected*" $result]} {
    puts "MARKER REPORT case $name: expected $expected, got: $result"
    set failed 1
  } else {
    puts "MARKER REPORT case $name: stopped with $expected"
  }
}
if {$failed} {
  puts "MARKER REPORT: FAIL"
  exit 1
}
puts "MARKER REPORT: PASS"
