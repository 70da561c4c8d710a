# timing model of the routed block in one mode (MODE) at one corner (CORNER), into BUILD/handoff
# Only the one corner is loaded. With several, the model takes the slow corner's
# clock-to-output at the fast one and loses its hold arcs.
source flow/lib.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni $corners} { error "CORNER is one of $corners, not $corner" }
set work $build/handoff_work
file mkdir $work

# constraints for the model
# write_timing_model adds the clock port's driving cell to every arc, and an output's load
# to that output's arcs on top of the load the parent gives them. This copy of the mode's
# constraints therefore drives and loads the data inputs only. The check reads the same
# copy and puts the output loads back.
proc rewrite {from to pattern replacement} {
    set channel [open $from]
    set text [read $channel]
    close $channel
    if {![regsub -all -line $pattern $text $replacement text]} { error "$from has no line like $pattern" }
    set channel [open $to w]
    puts -nonewline $channel $text
    close $channel
}
set ports $work/ports_${mode}_$corner.sdc
set constraints $work/iecc_${mode}_$corner.sdc
rewrite flow/constraints/ports.sdc $ports {^(set_driving_cell .*)\[all_inputs\]} {\1[all_inputs -no_clocks]}
rewrite $ports $ports {^(set_load .*\[get_ports) } {\1 -filter "direction == input" }
rewrite flow/constraints/iecc_$mode.sdc $constraints {^source flow/constraints/ports.sdc$} "source $ports"

set ::clock_tree_built 1
read_timing [list $corner]
read_db $build/iecc.odb
read_spef $build/handoff/iecc_$corner.spef
sta::set_use_default_arrival_clock 1
read_sdc $constraints

set model $build/handoff/iecc_${mode}_$corner.lib
write_timing_model -library_name iecc_${mode}_$corner $model

# supply pins
# The model lists the supply ports as plain inputs, and the netlist has no such ports, so
# they are turned into the supply pins of the corner's voltage.
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "$model has no nom_voltage" }
set supplies {}
foreach net [[ord::get_db_block] getNets] {
    switch [$net getSigType] {
        POWER { lappend supplies [$net getName] primary_power $voltage }
        GROUND { lappend supplies [$net getName] primary_ground 0.0 }
    }
}
set maps {}
foreach {name type level} $supplies {
    set pin [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
    set supply [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $name $name $type]
    if {![regsub $pin $text $supply text]} { error "$model has no pin $name" }
    append maps "  voltage_map (\"$name\", $level);\n"
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text
set channel [open $model w]
puts -nonewline $channel $text
close $channel
