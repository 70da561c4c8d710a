source flow/lib.tcl
open_stage placed [list $slow_corner]
set_dont_use $dont_use_cells

source flow/clock_pins.tcl
source flow/clock_trunk.tcl

# trunk wires at twice the width and spacing on met3 and met4
create_ndr -name clock_trunk -width {li1:met2 *1 met3:met4 *2 met5 *1} -spacing {li1:met2 *1 met3:met4 *2 met5 *1}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

detailed_placement
global_connect
check_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints func

estimate_parasitics -placement
source flow/clock_sinks.tcl
report_clock_sinks mclk 20 $build/reports/cts_sinks.txt
source flow/clock_relief.tcl
report_clock_sinks mclk 20 $build/reports/cts_sinks_relieved.txt
source flow/clock_balance.tcl
detailed_placement
global_connect
estimate_parasitics -placement
source flow/clock_controller_tree.tcl
source flow/clock_scan.tcl
global_connect

# setup repair against the built tree, which leaves the clock nets alone
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 3
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_clock_slack cts
report_unit_paths cts
save_stage cts
