# electrical repair on the routed database
# Slew and load are repaired on the extracted wires, the moved and new cells are legalised,
# and only their nets are routed again. Fill and fillers come out around the change.
source flow/lib.tcl
source flow/route_config.tcl
set ::clock_tree_built 1
open_stage final [list $slow_corner]
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef -corner $slow_corner $build/final.spef
report_check_types -max_slew -max_capacitance -violators -format end > $build/reports/eco_before.electrical
puts "before the repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"

set block [ord::get_db_block]
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
remove_fillers

# cells before the change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_connect

# nets of new, moved and resized cells lose their wires
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
puts "cells added, moved or resized: $changed"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt -allow_congestion

filler_placement $filler_cells
global_connect
check_placement

set route_args [list -verbose 1]
detailed_route -output_drc $build/reports/eco_drc.rpt {*}$route_args
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin -allow_congestion
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build/reports/eco_drc.rpt {*}$route_args
}
check_antennas -report_file $build/reports/eco_antennas.log

density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators -format end > $build/reports/eco_after_estimate.electrical
report_design_area
save_stage eco
