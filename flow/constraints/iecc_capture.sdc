set mode capture

# at-speed capture: functional clocks on mclk and aclk registers, sclk on the ring
# test_se is low through the capture pulses, and test_mode stays high, so the ring's
# clock mux passes sclk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# rclk is unused while test_mode is high
set_case_analysis 0 [get_ports rclk]

source flow/constraints/clocks.sdc
source flow/constraints/ports.sdc
source flow/constraints/crossings.sdc
