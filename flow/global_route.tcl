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

# repair on global-route parasitics
# signoff-3 found 566 slew and 26 load misses after routing, on long nets, on nets that
# carried a row of antenna diodes and on SRAM outputs, which the repair at placement could
# not foresee. Slew and load are repaired here with margins (percent) that leave room for
# the detailed router's detours and the diodes that follow; setup and hold repair come
# after, since buffering changes both. Antenna repair must come last: run ahead of the
# repair, it left the parasitics inconsistent (EST-0104). The repair runs outside
# incremental routing, which would reroute after every move; the moved and new cells are
# legalised and routed afterwards.
set electrical_margin 40
estimate_parasitics -global_routing
report_clock_slack grt_before
puts "before the electrical repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -max_passes 3
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt -allow_congestion

repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -allow_congestion
estimate_parasitics -global_routing
puts "after the repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
check_placement
check_antennas -report_file $build/reports/grt_antennas.log

estimate_parasitics -global_routing
report_clock_slack grt
report_unit_paths grt
report_worst_slack -min -digits 3
report_design_area
save_stage grt
