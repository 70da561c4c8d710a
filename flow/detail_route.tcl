# detailed routing, antenna check, filler and metal fill
source flow/lib.tcl
source flow/route_config.tcl
set ::clock_tree_built 1
open_stage grt [list $slow_corner]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Decap and fill go in ahead of the router, since cells added after it can break spacing to
# the wires.
filler_placement $filler_cells
global_connect
check_placement

set route_args [list -verbose 1]
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 {*}$route_args

# A diode found missing now needs room, so the fill is taken out around the repair.
# Each reroute can break the rule again on a long net: two rounds left one net at a ratio
# of 433 against 400 (run signoff-5), so a third is allowed.
set antenna_rounds 3
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build/reports/route_drc.rpt {*}$route_args
}
check_antennas -report_file $build/reports/route_antennas.log

density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json

estimate_parasitics -placement
report_design_area
save_stage final
write_def $build/final.def
write_verilog $build/final.v
