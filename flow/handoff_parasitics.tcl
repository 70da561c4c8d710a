# wire parasitics of the routed block at one corner (CORNER), into BUILD/handoff
source flow/lib.tcl
set corner $::env(CORNER)
if {$corner ni $corners} { error "CORNER is one of $corners, not $corner" }
read_db $build/iecc.odb

# the kit's rules, maximum wires at the slow corner and minimum at the fast one
set rules nom
if {$corner eq $slow_corner} { set rules max }
if {$corner eq $fast_corner} { set rules min }
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
puts "$corner: $rules_file"
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules_file
write_spef $build/handoff/iecc_$corner.spef
