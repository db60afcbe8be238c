# REPAIR ON GLOBAL ROUTES
# The flow's own repair at this stage is skipped. Its incremental route stops
# on any overflow, and on r7 the 3,300 slew buffers left five gcells one track
# over, which the detailed router clears. The HB delay cells serve hold only:
# as wire and slew buffers they cost 70 to 85 ps each on the worst paths of r6.
source $::env(BLOCK_FLOW_DIR)/clock_procs.tcl
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
estimate_parasitics -global_routing

puts "Before repair on global routes"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -max_count 5

repair_design_helper
global_route -start_incremental
pad_clock_cells
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
unset_dont_use $delay_cells
repair_timing_helper -hold
global_route -start_incremental
pad_clock_cells
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "After repair on global routes"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators -max_count 5
