source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Signal wires on global routes. On the routed r8 database the extraction gave
# signal nets 8 to 35% more capacitance than the global-route estimate (on the
# worst bank-bus path a net of 15.6 fF estimated read 21.1 fF), and the worst
# data path 52 ps more delay, so setup met at global route and missed after
# routing. The platform's per-layer values come from the correlation of other,
# sparser designs; here the capacitance of each routing layer M2 to M7 is taken
# 20% over the platform's, the middle of that spread. Resistance stays the
# platform's. The values are read from the platform's file, so that none is
# copied here. The estimate on global routes takes these layer values for clock
# nets as well.
# The estimate from placement (the average signal wire) keeps the platform's
# value: r8 met setup at the tree stage on it (+3.6 ps) and was not compared
# with the extraction, and on r9's first start the same 20% on it left the
# tree stage's repair at -36 ps on 907 endpoints.
set signal_cap_scale 1.2
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set scaled {}
foreach {line layer res cap} [regexp -all -inline -line \
    {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)$} $rc_text] {
  set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $signal_cap_scale}]
  lappend scaled $layer
}
if {[llength $scaled] != 6} {
  error "rc.tcl: the platform's RC file does not hold M2 to M7 as expected (found: $scaled)"
}

# Clock nets are routed on M5 and above, so their estimate from placement
# follows M5 rather than the platform's average clock wire. The extraction read
# clock nets below their estimate on r8, so this keeps M5's platform value,
# unscaled.
if {![regexp -line {^set_layer_rc -layer M5 -resistance (\S+) -capacitance (\S+)$} $rc_text -> res cap]} {
  error "rc.tcl: the platform's RC file has no M5 values"
}
set_wire_rc -clock -resistance $res -capacitance $cap
