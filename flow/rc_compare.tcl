# ESTIMATE AGAINST EXTRACTION
# Writes the global-route estimate of RC_COMPARE_DB (the database that the
# detailed router started from) as a SPEF, and the names of its clock nets,
# for flow/rc_compare.py to hold against the routed extraction.
source $::env(FLOW_VARS)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RC_COMPARE_DB)
source $::env(LAYER_PARASITICS_FILE)
if {![grt::have_routes]} {
  utl::error FLW 990 "$::env(RC_COMPARE_DB) holds no global routes"
}
estimate_parasitics -global_routing -spef_file $::env(RC_COMPARE_OUT)/estimate.spef
set stream [open $::env(RC_COMPARE_OUT)/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $stream [$net getName]
  }
}
close $stream
