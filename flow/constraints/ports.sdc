# drivers and loads

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports dfi_*]
set_load 0.010 [get_ports {axi_* ring_* test_*}]

# budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc port_budget {clock fraction ports} {
    set outside [at_mean_arrival $clock]
    set delay [expr {$fraction * [get_property [get_clocks $clock] period]}]
    set inputs [get_ports -filter "direction == input" $ports]
    set outputs [get_ports -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

# dfi, east edge
if {$mode in {func capture}} {
    port_budget mclk 0.65 [get_ports dfi_*]
}

# axi, west edge
if {$mode in {func capture}} {
    port_budget aclk 0.40 [get_ports axi_*]
}

# register ring, north edge
if {$mode eq "func"} {
    port_budget rclk 0.45 [get_ports ring_*]
}
if {$mode in {shift capture}} {
    port_budget sclk 0.45 [get_ports ring_*]
}

# scan and test, north edge
# In shift the tester drives every pin on sclk, functional ones included.
if {$mode eq "shift"} {
    port_budget sclk 0.45 [get_ports {test_* dfi_* axi_*}]
}
