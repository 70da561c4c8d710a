# settings of the stages after the clock tree, apart from flow/config.tcl so that a change
# here reruns only those stages
# hold repair, at the fast corner against the slow one's setup
# Shift mode takes a wider margin. Its worst hold slack fell from +0.050 ns after the repair
# on placement parasitics to -0.013 ns on the routed layout (an input path at the fast
# corner, run signoff-5), and at 40 ns the margin costs shift nothing in setup.
set hold_margin 0.05
set hold_margins {func 0.05 shift 0.15 capture 0.05}
set setup_margin 0.0

# routing
# Signals use met1 to met4; met5 carries only the supply straps. The adjustments take
# capacity off each layer for the global router, more on the lower, crowded layers.
# With 0.35 on met2 and 0.10 above, release 1.4's placement kept 13 overflows at two
# read-data pins on the top edge of u_rrb1 after 50 extra iterations, and the repair,
# which reroutes every changed net through the overflow, ran for 45 minutes without
# ending (run rel14-1). With 0.30 and 0.05 the route had none after 23 iterations.
set min_routing_layer met1
set min_clock_layer met3
set layer_adjustments {met1 0.45 met2 0.30 met3 0.05 met4 0.05}
set antenna_iterations 5
set antenna_ratio_margin 30
set diode_cell sky130_fd_sc_hd__diode_2
set filler_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
