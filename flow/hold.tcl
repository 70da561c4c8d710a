# hold repair after the clock tree, one mode a session
# environment: MODE (func, shift or capture), FROM (stage opened), TO (stage saved)
# Each mode holds its own clocks and case analysis, so the repair runs once for each, with
# the slow corner loaded beside the fast one so that no repair costs setup.
source flow/lib.tcl
source flow/route_config.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
open_stage $::env(FROM) [list $slow_corner $fast_corner] $mode
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

estimate_parasitics -placement
report_clock_slack $::env(TO)_before
puts "hold before repair, $mode:"
report_worst_slack -min -digits 3

repair_timing -hold -hold_margin [dict get $hold_margins $mode] -setup_margin $setup_margin
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
puts "after repair, $mode:"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_clock_slack $::env(TO)
report_design_area
save_stage $::env(TO)
