# openroad -exit scripts/handoff_netlist.tcl, from the project's root, for the hand-off check
# environment: BUILD, PLATFORM, THREADS; NETLIST names the netlist to link, SDC the
# constraints to read onto it, if any

source flow/lib.tcl
read_views
read_timing [list $slow_corner]
read_verilog $::env(NETLIST)
link_design iecc

set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set instances 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    if {[[$inst getMaster] getType] in $physical_types} { incr physical }
}
puts "instances $instances physical $physical"

if {$::env(SDC) ne ""} {
    puts "reading $::env(SDC)"
    sta::set_use_default_arrival_clock 1
    read_sdc $::env(SDC)
    puts "clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
}
