# macro rows
# North row, west to east: read return buffer, the gap for the north pins and the mclk
# clock controller, then the check-line buffer at the DFI corner. South row: write data
# and byte masks from the west. The placer puts the encoder and sequencer in the middle
# band, between the request queue and the DFI pins, so the south-east corner beyond the
# mask macro holds only filler (run signoff-4).
# Port 0 (write) data pins are on the macro's bottom edge and are the busier side, so the
# north row stands upright and the south row is mirrored to face the middle band.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]

proc macro_inst {wrapper} {
    set inst [[ord::get_db_block] findInst $wrapper.u_sram]
    if {$inst eq "NULL"} { error "no macro $wrapper.u_sram in the netlist" }
    return $inst
}

proc macro_size {wrapper} {
    set master [[macro_inst $wrapper] getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# top edge on a line the offset above a multiple of 6.9 um, where the macro's pins route;
# 0.8 um unless another is given
proc snap_top {top direction {offset ""}} {
    global sram_top_pitch sram_top_offset
    if {$offset eq ""} { set offset $sram_top_offset }
    set steps [expr {($top - $offset) / $sram_top_pitch}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    expr {$steps * $sram_top_pitch + $offset}
}

# x on the site grid, away from the edge that the row starts from
proc snap_x {x direction} {
    set sites [expr {$x / 0.46}]
    expr {($direction eq "east" ? ceil($sites - 1e-6) : floor($sites + 1e-6)) * 0.46}
}

set placed {}
proc put_macro {wrapper x top orientation direction} {
    global placed
    lassign [macro_size $wrapper] width height
    set x [snap_x $x $direction]
    set y [expr {$top - $height}]
    place_macro -macro_name $wrapper.u_sram -location [list $x $y] -orientation $orientation -exact
    [macro_inst $wrapper] setPlacementStatus FIRM
    dict set placed $wrapper [list $x $y [expr {$x + $width}] $top]
}

# north row, upright, tops aligned
set north_top [snap_top [expr {$die_top - $macro_edge_clearance}] down]
set x $macro_edge_clearance
foreach wrapper {u_rrb0 u_rrb1} {
    put_macro $wrapper $x $north_top R0 east
    set x [expr {[lindex [dict get $placed $wrapper] 2] + $macro_spacing}]
}
set gap_west [expr {$x - $macro_spacing}]
set x [expr {$die_right - $macro_edge_clearance}]
foreach wrapper {u_clb1 u_clb0} {
    put_macro $wrapper [expr {$x - [lindex [macro_size $wrapper] 0]}] $north_top R0 west
    set x [expr {[lindex [dict get $placed $wrapper] 0] - $macro_spacing}]
}
set gap_east [lindex [dict get $placed u_clb0] 0]
if {$gap_east - $gap_west < $north_gap_width} {
    error [format "north gap %.1f um, %.1f um needed" [expr {$gap_east - $gap_west}] $north_gap_width]
}

# south row, mirrored, bottoms at least the clearance above the die edge
set x $macro_edge_clearance
foreach wrapper {u_wdb0 u_wdb1 u_mask} {
    lassign [macro_size $wrapper] width height
    put_macro $wrapper $x [snap_top [expr {$macro_edge_clearance + $height}] up $sram_pin_edge_offset] MX east
    set x [expr {[lindex [dict get $placed $wrapper] 2] + $macro_spacing}]
}

# no macro left out
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}

# channels under soft blockages
# The placer would fill the channels between macros and along the die edge with logic,
# and global routing then overflows at their mouths. Buffers may still go there.
proc soft_blockage {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $blockage setSoft
}

set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
foreach row {{u_rrb0 u_rrb1} {u_clb0 u_clb1} {u_wdb0 u_wdb1 u_mask}} {
    set previous {}
    foreach wrapper $row {
        lassign [dict get $placed $wrapper] x1 y1 x2 y2
        if {$y2 > $core_top / 2} {
            soft_blockage $x1 $y2 $x2 $core_top
        } else {
            soft_blockage $x1 $core_bottom $x2 $y1
        }
        if {$previous ne ""} {
            lassign [dict get $placed $previous] px1 py1 px2 py2
            soft_blockage $px2 [expr {max($y1, $py1)}] $x1 [expr {min($y2, $py2)}]
        }
        set previous $wrapper
    }
}
foreach wrapper {u_rrb0 u_wdb0} {
    lassign [dict get $placed $wrapper] x1 y1 x2 y2
    soft_blockage $core_left $y1 $x1 $y2
}
lassign [dict get $placed u_clb1] x1 y1 x2 y2
soft_blockage $x2 $y1 $core_right $y2

# the middle band, between the rows, for the pin plan
set band_bottom [tcl::mathfunc::max {*}[lmap wrapper {u_wdb0 u_wdb1 u_mask} {lindex [dict get $placed $wrapper] 3}]]
set band_top [tcl::mathfunc::min {*}[lmap wrapper {u_rrb0 u_rrb1 u_clb0 u_clb1} {lindex [dict get $placed $wrapper] 1}]]
