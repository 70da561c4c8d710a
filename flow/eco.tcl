# electrical repair on the routed database
# Slew and load are repaired on the extracted wires, setup and hold are repaired after it
# at the slow and fast corners, the new and resized cells are legalised while every other
# cell stays locked, and only their nets and the clock trunks are routed again. Clock nets
# and the tree's cells are left untouched by the repair. Fill and fillers come out around
# the change.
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
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets $net }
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

# The routed database has a tie cell without its padding (leaf_89_mclk_core_15665 in run
# eco-3), which check_placement would fail, so the padding holds for legalisation only.
set_placement_padding -masters $tie_cell -left 0 -right 0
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

# The detailed router, in a session of its own, takes each one-track jog of a trunk for a
# spacing error of the non-default rule, rips the trunks up and leaves most of them open
# without a message (run eco-3). Their wires are destroyed, so that they are routed from
# their guides with the rule, as in the first route.
foreach net $trunk_nets { odb::dbWire_destroy [$net getWire] }
puts "trunk nets routed again: [llength $trunk_nets]"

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

# open nets
# Neither the router nor design_is_routed reports a net whose wire misses a pin, so every
# net is checked here: the shapes of its wire, vias and pins must form one piece.
proc root_of {name index} {
    upvar $name parent
    while {[lindex $parent $index] != $index} {
        lset parent $index [lindex $parent [lindex $parent $index]]
        set index [lindex $parent $index]
    }
    return $index
}

proc join_pieces {name first second} {
    upvar $name parent
    lset parent [root_of parent $first] [root_of parent $second]
}

set path [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets [$net getName] }
        continue
    }

    # rectangles {layer xmin ymin xmax ymax}; the boxes of one via or one pin share an owner
    set rects {}
    set owners {}
    set count 0
    set walk [odb::new_dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $piece]} {
            set shape [$piece cget -shape]
            incr count
            if {![$shape isVia]} {
                lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                lappend owners wire$count
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            set dx [expr {[$shape xMin] - [$box xMin]}]
            set dy [expr {[$shape yMin] - [$box yMin]}]
            foreach cut [$via getBoxes] {
                lappend rects [list [[$cut getTechLayer] getName] [expr {[$cut xMin] + $dx}] [expr {[$cut yMin] + $dy}] \
                    [expr {[$cut xMax] + $dx}] [expr {[$cut yMax] + $dy}]]
                lappend owners via$count
            }
        }
    }
    odb::delete_dbWirePathItr $walk
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            lappend owners pin[$iterm getId]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend owners port[$bterm getId]
            }
        }
    }

    set size [llength $rects]
    set parent {}
    for {set index 0} {$index < $size} {incr index} { lappend parent $index }
    set first {}
    foreach owner $owners index [lsearch -all $owners *] {
        if {[string match wire* $owner]} continue
        if {[dict exists $first $owner]} {
            join_pieces parent $index [dict get $first $owner]
        } else {
            dict set first $owner $index
        }
    }
    set order [lmap item [lsort -integer -index 1 [lmap rect $rects index [lsearch -all $rects *] {list $index [lindex $rect 1]}]] {lindex $item 0}]
    for {set a 0} {$a < $size} {incr a} {
        set this [lindex $order $a]
        lassign [lindex $rects $this] layer x0 y0 x1 y1
        for {set b [expr {$a + 1}]} {$b < $size} {incr b} {
            set that [lindex $order $b]
            lassign [lindex $rects $that] other u0 v0 u1 v1
            if {$u0 > $x1} break
            if {$other ne $layer || $v0 > $y1 || $v1 < $y0} continue
            join_pieces parent $this $that
        }
    }
    set roots {}
    dict for {owner index} $first {
        if {[string match via* $owner]} continue
        dict set roots [root_of parent $index] 1
    }
    if {[dict size $roots] > 1} { lappend open_nets [$net getName] }
}
puts "open nets: [llength $open_nets]"
if {[llength $open_nets]} {
    error "[llength $open_nets] nets open after the route: [lrange $open_nets 0 19]"
}

density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json

report_design_area
save_stage eco
write_def $build/eco.def
write_verilog $build/eco.v

# the repaired wires extracted, after the database is saved because extraction drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build/eco.spef
}
report_check_types -max_slew -max_capacitance -violators -format end > $build/reports/eco_after.electrical
puts "after the repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
report_clock_slack eco_after
report_worst_slack -min -digits 3
