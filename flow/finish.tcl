# the block's hand-off database, DEF and netlist from the routed one after the ECO round
source flow/lib.tcl
open_stage eco [list $slow_corner]
global_connect

# Verilog keeps nets and instances in one name space, and the tree's drivers share their
# output net's name, so those nets are renamed.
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

save_stage iecc
write_def $build/iecc.def
write_verilog $build/iecc.v
