set mode shift

# scan shift: every register on sclk with scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_se]

# rclk is unused while test_mode is high
set_case_analysis 0 [get_ports rclk]

source flow/constraints/clocks.sdc
source flow/constraints/ports.sdc
source flow/constraints/crossings.sdc
