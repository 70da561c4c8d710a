source flow/lib.tcl
open_stage floorplan [list $slow_corner]
set block [ord::get_db_block]
set_dont_use $dont_use_cells

source flow/scan.tcl

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -density $place_density -timing_driven

# clock controllers beside their clock pins
# The pin, the controller's gate and its select mux make the first stage of each tree, with
# a budget of 0.8 ns. The three cells are put in a short line inward from the pin, and the
# rest of the controller, whose latches also load the pin, is gathered around them.
proc place_controller {pin controller} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [$block getDieArea]
    set edge [ord::microns_to_dbu 2]
    set inward [ord::microns_to_dbu 30]
    set step [ord::microns_to_dbu 8]
    if {$x < [$die xMin] + $edge || $x > [$die xMax] - $edge} {
        set direction [expr {$x < [$die xMin] + $edge ? 1 : -1}]
        set dx [expr {$direction * $step}]
        set dy 0
        set x [expr {$x + $direction * $inward}]
    } else {
        set direction [expr {$y < [$die yMin] + $edge ? 1 : -1}]
        set dx 0
        set dy [expr {$direction * $step}]
        set y [expr {$y + $direction * $inward}]
    }
    foreach inst [$block getInsts] {
        if {[string match $controller.* [$inst getName]]} {
            $inst setLocation [expr {$x + 4 * $dx}] [expr {$y + 4 * $dy}]
        }
    }
    foreach cell {u_gate.u_icg u_select.u_mux u_occ_select.u_mux} {
        set inst [$block findInst $controller.$cell]
        if {$inst eq "NULL"} { error "no $controller.$cell" }
        $inst setLocation $x $y
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}
place_controller mclk u_mclk_occ
place_controller aclk u_aclk_occ

source flow/clock_gates.tcl

# legal, so that checks of the rails and taps can run on this database
detailed_placement
global_connect

# The tree builder moves a clock driver to the middle of its sinks, which would take the
# controllers' select muxes and the root buffers to the centre of the die, so they are held.
foreach controller {u_mclk_occ u_aclk_occ} {
    foreach cell {u_gate.u_icg u_select.u_mux u_occ_select.u_mux} {
        [$block findInst $controller.$cell] setPlacementStatus FIRM
    }
}
foreach inst [$block getInsts] {
    if {[string match root_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

estimate_parasitics -placement
report_clock_slack global
save_stage global
