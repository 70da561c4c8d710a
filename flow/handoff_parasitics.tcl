# wire parasitics of the routed block at every corner, into BUILD/handoff, on the same
# rules as the ECO rounds' extraction
source flow/lib.tcl
read_db $build/iecc.odb
file mkdir $build/handoff
extract_corners handoff/iecc
