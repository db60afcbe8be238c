# The flow times scan shift and the reset bypass at the functional clock, so
# scan_en and test_mode are released from the functional mode's case analysis.
# Shift paths then get hold repair. The sign-off modes hold both inputs.
unset_case_analysis [get_ports {scan_en test_mode}]

# Both inputs are held by case analysis in both sign-off modes, so no transition
# ever starts at their pins. Once the tree is built, their input delays sit on
# its insertion delay and the paths from the pins cannot meet the functional
# clock, so the flow drops setup from both pins. Hold from scan_en stays.
set_false_path -from [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]

# With test_mode free, the reset pins also reach the logic through the bypass,
# which carries them only in scan shift. The flow bounds them by the shift
# period. The functional bound of one core period, to the first synchronizer
# stage, is left to sign-off, where it has several hundred ps to spare.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# In scan shift presetn is not held by case analysis, and the tester drives it
# with no input delay of its own against pclk (the shift mode's constraints),
# so hold from it is checked there: on r8 the path from presetn to the first
# stage of the APB reset synchronizer missed hold in shift at FF by 0.1 ps.
# The functional mode has no hold relation for it, so the flow takes the
# shift mode's: the functional mode's hold exception on presetn is removed,
# and hold from it is checked on the functional mode's zero input delay and
# repaired with the rest.
unset_path_exceptions -hold -from [get_ports presetn]
