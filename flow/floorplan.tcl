source flow/lib.tcl
read_views
read_timing $slow_corner
read_verilog $build/synth.v
link_design iecc
read_constraints func

# outline, fixed at the RTL freeze
# The core was sized once, from the synthesized area at 45% starting utilization and an
# aspect ratio of 1.6. Synthesis may map the logic a little differently from one release to
# the next, and the outline must not follow it.
set core_width 2842.8
set core_height 1778.88
set site_width 0.46
set row_height 2.72
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# starting utilization counts standard cells and macros over the core
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e12}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height / 1e6)}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
puts [format "outline: cells %.3f mm2, macros %.3f mm2, core %.1f x %.1f um, die %.1f x %.1f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

source flow/macros.tcl
source flow/pins.tcl

# taps
tapcell -tapcell_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

save_stage floorplan
