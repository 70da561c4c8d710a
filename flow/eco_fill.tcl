# fillers of the ECO's routed database, in a session of its own
# The ECO session removes the dead antenna diodes after its last filler placement, and a
# second filler placement in that session left their sites empty: the placer had kept them
# as taken. The holes broke nwell.1, nwell.2a, hvtp.1 and hvtp.2 next to the error log
# (run eco1-7). Placed in a new session, the fillers close every hole.
source flow/lib.tcl
source flow/route_config.tcl
read_db $build/eco_routed.odb
remove_fillers
filler_placement $filler_cells
global_connect
check_placement

save_stage iecc
write_def $build/iecc.def
write_verilog $build/iecc.v
