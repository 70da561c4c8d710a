# openroad -exit scripts/handoff_reference.tcl, from the project's root, for the hand-off check
# environment: BUILD, PLATFORM, THREADS; MODE and CORNER; INPUTS and OUTPUTS name the ports
# to report, LOADS gives each output's load as pairs of port and picofarads

source flow/lib.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

# the model's constraints, with the mode's output loads back and derates off
# The loads come first, because the timer keeps each net's reduced wires from its first
# update, which the port budgets start, and a later load would not reach them.
# write_timing_model leaves on-chip variation to the parent's constraints.
set ::clock_tree_built 1
read_timing [list $corner]
read_db $build/iecc.odb
read_spef $build/handoff/iecc_$corner.spef
foreach {port load} $::env(LOADS) {
    set_load -pin_load $load [get_ports $port]
}
sta::set_use_default_arrival_clock 1
read_sdc $build/handoff_work/iecc_${mode}_$corner.sdc
unset_timing_derate

# drivers without wires in the SPEF, those of them with a load, and drivers with some wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [split [string trim [sta::redirect_string_end]] "\n"]
set partial [lsearch -regexp $report {^Found [0-9]+ partially}]
set unannotated [lmap name [lrange $report 1 $partial-1] { string trim $name }]
set loaded {}
foreach name $unannotated {
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
puts "unannotated [llength $unannotated] loaded [llength $loaded] partial [lindex [lindex $report $partial] 1]\
    [lrange $loaded 0 4]"

# worst paths through the named ports
foreach port $::env(INPUTS) {
    foreach transition {rise fall} {
        foreach delay {max min} {
            puts "path $port $transition $delay"
            report_checks -${transition}_from [get_ports $port] -path_delay $delay \
                -format full_clock_expanded -digits 5 -no_line_splits
        }
    }
}
foreach port $::env(OUTPUTS) {
    foreach transition {rise fall} {
        puts "path $port $transition max"
        report_checks -${transition}_to [get_ports $port] -path_delay max \
            -format full_clock_expanded -digits 5 -no_line_splits
    }
}
