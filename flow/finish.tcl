# the block's hand-off database, DEF and netlist from the routed one after the ECO round
source flow/lib.tcl
open_stage eco [list $slow_corner]
global_connect

save_stage iecc
write_def $build/iecc.def
write_verilog $build/iecc.v
