source flow/lib.tcl
open_stage global [list $slow_corner]
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

# Chains are stitched ahead of repair, which then buffers the longer links.
source flow/scan_chains.tcl

# The mode holds test_se and test_mode by case analysis, which keeps repair off their nets,
# so the case is lifted while the design is repaired.
unset_case_analysis [get_ports {test_se test_mode}]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI
repair_design
set_case_analysis 0 [get_ports {test_se test_mode}]
detailed_placement
global_connect

estimate_parasitics -placement
report_clock_slack repaired

repair_timing -setup -setup_margin 0.0 -max_passes 3
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_clock_slack placed
report_unit_paths placed
report_design_area
save_stage placed
