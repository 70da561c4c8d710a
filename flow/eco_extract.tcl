# wire parasitics of the routed database, for the repair round that follows
# A session of its own, because extraction drops the router's patches from the database.
source flow/lib.tcl
read_views
read_db $build/final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build/final.spef
