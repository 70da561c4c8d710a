# electrical repair on the routed database
# Slew and load are repaired on the extracted wires, setup and hold are repaired after it
# at the slow and fast corners, the new and resized cells are legalised while every other
# cell stays locked, and only their nets are routed again. Clock nets and the tree's cells
# are left untouched, so that the trunk nets keep their wires and non-default rule (run
# signoff-2 opened 16 of them when every cell could move). Fill and fillers come out
# around the change.
source flow/lib.tcl
source flow/route_config.tcl
set ::clock_tree_built 1
open_stage final [list $slow_corner $fast_corner]
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# one extraction serves both corners; the cell views differ
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build/final.spef
}
report_check_types -max_slew -max_capacitance -violators -format end > $build/reports/eco_before.electrical
puts "before the repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
report_clock_slack eco_before
report_worst_slack -min -digits 3

set block [ord::get_db_block]

# the clock tree: nets marked as clock by the tree builder or carrying a non-default rule,
# and the buffers and inverters that drive them. Clock gates and the controllers' muxes stay
# free, since their enable and select pins are data loads that repair may need to buffer.
set clock_net_names {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} continue
    dict set clock_net_names [$net getName] 1
}
set clock_nets [dict size $clock_net_names]
set clock_cells 0
foreach name [dict keys $clock_net_names] {
    set net [$block findNet $name]
    set_dont_touch [get_nets -quiet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set tree_cell 1
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            set in [$pin getNet]
            if {$in eq "NULL" || ![dict exists $clock_net_names [$in getName]]} { set tree_cell 0 }
        }
        if {!$tree_cell} continue
        set_dont_touch [get_cells -quiet [$inst getName]]
        incr clock_cells
    }
}
puts "untouched: $clock_nets clock nets and $clock_cells tree cells"

foreach fill [$block getFills] { odb::dbFill_destroy $fill }
remove_fillers

# cells before the change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -max_passes 3
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# unchanged cells are locked while the new and resized ones are legalised
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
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
puts "cells added, moved or resized: $changed, locked around legalisation: [llength $locked]"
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
write_def $build/eco.def
write_verilog $build/eco.v
