# global routing, antenna repair and repair on global-route parasitics
# The route is saved even where it overflows, so that the congestion map can be read;
# the stage's report then names the overflow and detailed routing refuses to start.
source flow/lib.tcl
source flow/route_config.tcl
set ::clock_tree_built 1
open_stage hold [list $slow_corner $fast_corner]
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Pin access is left to the detailed router. Run ahead of global routing here, it put the
# macros' edge pins in gcells that the macro blocks, with an overflow at each pin.
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose

# setup and hold repair on global-route parasitics
# Slew and load were repaired at placement. repair_design on global-route parasitics took
# over half an hour here for few changes, so it is left out.
# The repair runs outside incremental routing, which would reroute after every move; the
# moved and new cells are legalised and routed afterwards.
estimate_parasitics -global_routing
report_clock_slack grt_before
repair_timing -setup -setup_margin $setup_margin -max_passes 3
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt -allow_congestion

repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -allow_congestion
check_placement
check_antennas -report_file $build/reports/grt_antennas.log

estimate_parasitics -global_routing
report_clock_slack grt
report_unit_paths grt
report_worst_slack -min -digits 3
report_design_area
save_stage grt
