# clocks of each mode

# mclk and aclk keep running in shift, where they clock only the controllers' latches
if {$mode in {func shift capture}} {
    create_clock -name mclk -period 12.0 [get_ports mclk]
    set_clock_uncertainty -setup 0.36 [get_clocks mclk]
    set_clock_uncertainty -hold 0.05 [get_clocks mclk]

    create_clock -name aclk -period 13.333 [get_ports aclk]
    set_clock_uncertainty -setup 0.40 [get_clocks aclk]
    set_clock_uncertainty -hold 0.05 [get_clocks aclk]
}

if {$mode eq "func"} {
    create_clock -name rclk -period 40.0 [get_ports rclk]
    set_clock_uncertainty -setup 1.2 [get_clocks rclk]
    set_clock_uncertainty -hold 0.05 [get_clocks rclk]
}

if {$mode in {shift capture}} {
    create_clock -name sclk -period 40.0 [get_ports sclk]
    set_clock_uncertainty -setup 1.2 [get_clocks sclk]
    set_clock_uncertainty -hold 0.05 [get_clocks sclk]
}

# clock controller selects
# Each controller passes sclk in shift and its functional clock in capture, to the domain
# through the gate and to its own flops directly. The selects come from latches that change
# only while test_se is high and the gate has been closed for two source cycles, so they are
# static within either mode.
if {$mode in {shift capture}} {
    set select [expr {$mode eq "shift" ? 1 : 0}]
    set_case_analysis $select [get_pins u_mclk_occ.u_select.u_mux/S]
    set_case_analysis $select [get_pins u_mclk_occ.u_occ_select.u_mux/S]
    set_case_analysis $select [get_pins u_aclk_occ.u_select.u_mux/S]
    set_case_analysis $select [get_pins u_aclk_occ.u_occ_select.u_mux/S]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sram macros
# The macros have a typical view only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The address and mask pins carry a 0.04 ns slew limit in the macro's view that no driver
# meets at the slow corner. The run-time copy of the view drops it, and the design-wide
# limit below, tighter than the cells' own 1.5 ns, holds those pins instead.
set_max_transition 1.0 [current_design]
