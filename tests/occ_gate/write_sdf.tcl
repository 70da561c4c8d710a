# environment: NETLIST, SPEF, CORNER, MODE, PLATFORM, OBSERVED, CONE, SDF

source flow/config.tcl

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$::env(CORNER).lib
foreach macro $srams {
    read_liberty $::env(PLATFORM)/${macro}_TT_1p8V_25C.lib
}
read_verilog $::env(NETLIST)
link_design iecc

set mode $::env(MODE)
read_sdc flow/constraints/iecc_$mode.sdc
read_spef $::env(SPEF)

# The bench switches modes, so the selects and test pins must keep their arcs.
unset_case_analysis [get_pins -hierarchical *u_select.u_mux/S]
unset_case_analysis [get_pins -hierarchical *u_occ_select.u_mux/S]
unset_case_analysis [get_ports {test_mode test_se sclk rclk}]

# sequential fan-in of the observed pins
# get_fanin stops at a flop's clock pin, so every data pin of the cells found is
# traced again until nothing new turns up.
set cone {}
set pins [get_pins [split [string trim [read [open $::env(OBSERVED)]]] "\n"]]
foreach pin $pins {
    dict set cone [get_full_name [get_cells -of_objects $pin]] 1
}
while {[llength $pins]} {
    set found [get_fanin -to $pins -flat -only_cells -trace_arcs all]
    set fresh {}
    foreach cell $found {
        set name [get_full_name $cell]
        if {[dict exists $cone $name]} continue
        dict set cone $name 1
        lappend fresh $cell
    }
    set pins {}
    if {[llength $fresh]} {
        set pins [get_pins -of_objects $fresh -filter "direction == input"]
    }
}
set channel [open $::env(CONE) w]
puts $channel [join [dict keys $cone] "\n"]
close $channel
puts "cone of the observed pins: [dict size $cone] cells"

write_sdf -include_typ -no_timestamp -digits 4 $::env(SDF)
puts "sdf written: $::env(SDF)"
