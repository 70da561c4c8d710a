# the constraints of one mode (MODE) as written by the timer, into BUILD/handoff
# The port budgets refer to the register nearest the mean clock arrival, which is chosen
# with every corner's extracted wires loaded, as at sign-off.
source flow/lib.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
read_timing $corners
read_db $build/iecc.odb
foreach corner $corners {
    read_spef -corner $corner $build/handoff/iecc_$corner.spef
}
sta::set_use_default_arrival_clock 1
read_sdc flow/constraints/iecc_$mode.sdc
write_sdc -no_timestamp $build/handoff/iecc_$mode.sdc
