# the routed database for the ECO round, and its wire parasitics
# A session of its own, because extraction drops the router's patches from the database.
source flow/lib.tcl
read_views
read_db $build/final.odb

# Verilog keeps nets and instances in one name space, and the tree's drivers share their
# output net's name, so those nets are renamed. The SPEF reader also takes a node of such a
# net for a pin of the instance and drops the net's parasitics.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} { append new _1 }
    $net rename $new
    incr renamed
}
puts "nets renamed apart from their cells: $renamed"

write_db $build/eco_input.odb

extract_corners final

# the flow's own rules as well, which the clock report reads, for the clock-pin slew limit
# at the typical corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build/final_flow.spef
