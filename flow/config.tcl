# kit
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set cell_lib_dir $kit_dir/sky130_fd_sc_hd/lib
set sram_gds_dir $kit_dir/sky130_sram_macros/gds
set srams {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set typical_corner tt_025C_1v80
set site unithd

# wire rc of each corner against the flow's correlated values
# The slow corner is timed with maximum RC at sign-off, about 11% above nominal.
set rc_scale {ss_100C_1v60 1.10 tt_025C_1v80 1.00 ff_n40C_1v95 0.90}

# cells kept out of the netlist
# Enable flip-flops are left out: with scan they become sedfxtp, about twice the delay
# of sdfxtp behind a mux2, and wide enables become clock gates anyway.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sedfx*
    sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__dfrbp_*
    sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__dfbbn_*
    sky130_fd_sc_hd__sdfbbn_*
    sky130_fd_sc_hd__sdfxbp_*
    sky130_fd_sc_hd__sdfrbp_*
    sky130_fd_sc_hd__sdfsbp_*
}
set tie_cell sky130_fd_sc_hd__conb_1
set buffer_cell sky130_fd_sc_hd__buf_4
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1

# synthesis
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_2
set clock_gate_min_flops 4

# floorplan
set start_utilization 0.45
set aspect_ratio 1.6
set core_margin 20
set macro_edge_clearance 60
set macro_spacing 60
set macro_halo 4
set north_gap_width 240
set sram_top_pitch 6.9
set sram_top_offset 0.8
# The pin edge of a flipped SRAM (its top) lies 5.16 um above a multiple of 6.9 um, as
# the upright row's pin edges do: at 0.8 um above, the global router found 30 overflows in
# the gcells over the pins of the south row (run signoff-1), and none under the north row's.
set sram_pin_edge_offset 5.16

# power grid
set supply_nets {VDD VSS}
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap5_width 1.6
set strap5_pitch 27.2
set tap_distance 14

# placement
set place_density 0.55
set clock_gate_max_sinks 32
set signal_layers {met2 met3}
set clock_layers {met3 met4}
set max_routing_layer met4

# clock tree
# The tree is built from the output of each domain's clock mux down to the leaf cells.
# A leaf gate's load, pins and wire at the slow corner, stays within leaf_load_limit (pF),
# which keeps its output slew near 0.13 ns at the typical corner. At 0.038 pF the routed
# leaves reached 0.154 ns at the flops (run signoff-3), against the limit of 0.150.
set clock_roots {u_mclk_occ.u_select.u_mux/X u_aclk_occ.u_select.u_mux/X u_rclk_mux.u_mux/X}
set leaf_gate_cell sky130_fd_sc_hd__sdlclkp_4
set leaf_load_limit 0.032
set clock_buffer_cell sky130_fd_sc_hd__clkbuf_16
