# asynchronous clock pairs
# The Gray-pointer FIFOs and the ring handshake take their data through synchronizers or as
# held words, so each path between the clocks needs only to arrive within one mclk period.
# Hold is not checked because the clocks have no phase relation.
if {$mode in {func capture}} {
    set_max_delay 12.0 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks mclk]
    set_false_path -hold -from [get_clocks aclk] -to [get_clocks mclk]
    set_max_delay 12.0 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks aclk]
    set_false_path -hold -from [get_clocks mclk] -to [get_clocks aclk]
}

# clock controllers in shift
# The controllers' latches stay on the functional clocks while their flops shift on sclk.
# The mode signals between them pass through the controllers' synchronizers.
if {$mode eq "shift"} {
    foreach clock {mclk aclk} {
        set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks sclk]
        set_false_path -hold -from [get_clocks $clock] -to [get_clocks sclk]
        set_max_delay 12.0 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks $clock]
        set_false_path -hold -from [get_clocks sclk] -to [get_clocks $clock]
    }
}

# ring to mclk handshake
# In capture the ring registers run on sclk, so the same bound applies against sclk.
if {$mode eq "func"} {
    set ring_clock rclk
} else {
    set ring_clock sclk
}
if {$mode in {func capture}} {
    set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $ring_clock] -to [get_clocks mclk]
    set_false_path -hold -from [get_clocks $ring_clock] -to [get_clocks mclk]
    set_max_delay 12.0 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks $ring_clock]
    set_false_path -hold -from [get_clocks mclk] -to [get_clocks $ring_clock]
}

# reset pins
# Each reset asserts asynchronously and is released through a synchronizer in its
# domain; in test mode the pins act directly and are held by the tester.
set reset_ports [get_ports {arst_n mrst_n rrst_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# trigger and domain select of the clock controllers
# test_trigger is synchronized into the functional clock, and test_domain is held by the
# tester while a trigger is taken.
if {$mode in {func capture}} {
    set trigger_ports [get_ports {test_trigger test_domain}]
    set_max_delay 12.0 -ignore_clock_latency -from $trigger_ports
    set_false_path -hold -from $trigger_ports
}

# scan ports outside shift
# Scan inputs and outputs carry data only while test_se is high. In the other modes they
# are bounded like the asynchronous pins so that no path through them is left open.
if {$mode in {func capture}} {
    set_max_delay 12.0 -ignore_clock_latency -from [get_ports test_si*]
    set_false_path -hold -from [get_ports test_si*]
    set_max_delay 12.0 -ignore_clock_latency -to [get_ports test_so*]
    set_false_path -hold -to [get_ports test_so*]
}
