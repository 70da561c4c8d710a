source flow/lib.tcl
open_stage placed [list $slow_corner]
set_dont_use $dont_use_cells

# trunks from each domain's clock mux to its leaf cells
# Only the root nets are built: each leaf gate or buffer drives its own flops directly, and
# the controllers' few flops sit beside their clock pins. The trunk gets double width and
# spacing.
set block [ord::get_db_block]
set roots [lmap driver $clock_roots {
    set mux_net [[$block findITerm $driver] getNet]
    [[[$block findInst root_[string range [$mux_net getName] 0 end-4]] findITerm X] getNet] getName
}]
clock_tree_synthesis -clk_nets $roots -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -balance_levels -apply_ndr root_only
set_propagated_clock [all_clocks]

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints func
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_clock_slack cts
report_unit_paths cts
save_stage cts
