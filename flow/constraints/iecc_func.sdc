set mode func

# functional mode: test pins held at their functional values
# test_mode selects rclk in the ring's clock mux and keeps both clock controllers on their
# functional clock, and test_se keeps every scan flop and clock gate in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# sclk is held low by the tester outside scan test
set_case_analysis 0 [get_ports sclk]

source flow/constraints/clocks.sdc
source flow/constraints/ports.sdc
source flow/constraints/crossings.sdc
