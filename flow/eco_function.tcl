# functional ECO on the released routed database
# environment: BUILD (this ECO's folder, with cones.tcl), BASE (the release's build folder),
# BASE_SHA256, PLATFORM, THREADS
# The changed registers' new fan-in cones (scripts/eco_cones.py) are copied into the
# released layout, the gates that no longer drive anything are removed, the new cells are
# placed with every other cell locked, and only the changed nets are routed again.
source flow/lib.tcl
source flow/route_config.tcl
source flow/eco_procs.tcl
set base $::env(BASE)

# the released layout
# A rebuilt database that differs from the release is not patched.
set digest [lindex [exec sha256sum $base/iecc.odb] 0]
if {$digest ne $::env(BASE_SHA256)} {
    error "$base/iecc.odb has SHA-256 $digest, not the release's $::env(BASE_SHA256)"
}
puts "start: $base/iecc.odb, SHA-256 $digest"

read_timing $corners
read_db $base/iecc.odb
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
source $build/cones.tcl

# Bus bits are held with escaped brackets in the database.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "$name is not in the database" }
    return $inst
}

# New names keep the unit and take the prefix eco1_.
proc new_name {name} {
    set parts [split [string map {[ _ ] _} $name] .]
    join [lreplace $parts end end eco1_[lindex $parts end]] .
}

# the clock gate above a register, through the tree's buffers and inverters
proc clock_gate_of {register} {
    set net [[[find_inst $register] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *sdlclkp* $cell]} { return $inst }
        if {![regexp {__(clkbuf|clkinv|buf|inv)_} $cell]} break
        set net [[$inst findITerm A] getNet]
    }
    error "no clock gate above $register"
}

# Fill and fillers come out before the router starts to follow the edit.
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
remove_fillers
global_route -start_incremental

# cells of the release
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# start nets: the registers' outputs and ports in the database
set nets {}
foreach start $eco_starts {
    lassign $start name kind instance pin
    switch $kind {
        pin {
            set iterm [[find_inst $instance] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [new_name $name]]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm $instance] getNet]
        }
        default {
            error "start $name of kind $kind is not handled"
        }
    }
    dict set nets $name $net
}

# the cones' cells and their own nets
set added {}
foreach entry $eco_cells {
    lassign $entry name cell pins
    set inst [odb::dbInst_create $block [$db findMaster $cell] [new_name $name]]
    if {$inst eq "NULL"} { error "cannot create [new_name $name] ($cell)" }
    lappend added $inst
    foreach {pin name} $pins {
        if {![dict exists $nets $name]} {
            dict set nets $name [odb::dbNet_create $block [new_name $name]]
        }
        [$inst findITerm $pin] connect [dict get $nets $name]
    }
}

# end points moved to the new cones
# The tree stage cloned each clock gate of synthesis near its registers, so a changed
# enable moves to every clone that clocks one of the gate's registers.
set old_nets {}
set moved 0
foreach end $eco_ends {
    lassign $end kind instances pin name
    set iterms {}
    if {$kind eq "clock_gate"} {
        foreach register $instances {
            set gate [clock_gate_of $register]
            dict set iterms [$gate getName] [$gate findITerm $pin]
        }
    } else {
        dict set iterms [lindex $instances 0] [[find_inst [lindex $instances 0]] findITerm $pin]
    }
    foreach iterm [dict values $iterms] {
        set old [$iterm getNet]
        if {$old ne "NULL"} { dict set old_nets [$old getName] $old }
        $iterm disconnect
        $iterm connect [dict get $nets $name]
        incr moved
    }
}
puts "cone cells added: [llength $added], pins moved to the new cones: $moved"

# gates left without a load
# A net whose only loads are antenna diodes is dead too. Its diodes are taken off it now
# and removed after the antenna repair, because the repair names its diodes by their count
# and stopped on a name that a removed diode had left free (a crash in setDiodeLoc).
set removed {}
set dead_diodes {}
set candidates [dict values $old_nets]
while {[llength $candidates]} {
    set next {}
    foreach net $candidates {
        if {[llength [$net getBTerms]]} continue
        set driver ""
        set live 0
        set diodes {}
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match *__diode_* [$cell getName]]} {
                lappend diodes [$iterm getInst]
            } else {
                set live 1
            }
        }
        if {$live || $driver eq ""} continue
        if {![regexp {__(a|o|n|x|inv|buf|clkbuf|mux|maj|and|or)} [[$driver getMaster] getName]] ||
            [regexp {__(sdl|dl|df|sdf|edf|conb)} [[$driver getMaster] getName]]} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} { lappend next $input }
        }
        foreach inst $diodes {
            [$inst findITerm DIODE] disconnect
            lappend dead_diodes $inst
        }
        lappend removed "[$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    set candidates [lsort -unique $next]
}
puts "gates removed: [llength $removed], diodes taken off their nets: [llength $dead_diodes]"
foreach item $removed { puts "  removed $item" }

# placement of the new cells
# Each new cell starts at the centre of the cells that it connects, a few passes over so
# that cells between new cells follow them, and is then legalised with every other cell
# locked.
set new_cells {}
foreach inst $added { dict set new_cells [$inst getName] 1 }
set placed {}
foreach pass {1 2 3 4} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set other_name [$neighbour getName]
                if {[dict exists $new_cells $other_name] && ![dict exists $placed $other_name]} continue
                lassign [centre_of $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $added]} { error "[expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour" }

# slew and load of the new nets
# Synthesis gave the cones small gates, and some of their nets cross the unit: in the
# first trial of this script 50 pins missed the slew or load limit after the route, by up
# to 1.13 ns at the slow corner. The repair may size the new cells and buffer the nets
# that they drive, while every other cell and net is dont_touch. Routed wires and their
# antenna diodes came out heavier than the placement estimate: with margins of 20% two
# nets still reached 1.30 and 1.09 ns (run eco1-6), so the margins are 50%.
set dont_touch_before 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { incr dont_touch_before }
}
if {$dont_touch_before} { error "the release's database has $dont_touch_before dont_touch cells" }
set new_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend new_nets [[$iterm getNet] getName] }
    }
}
# Loads of the new nets stay free too, since a buffer cannot go in ahead of a dont_touch
# pin (RSZ-3006).
set free {}
foreach name $new_nets {
    dict set free $name 1
    foreach iterm [[$block findNet $name] getITerms] { dict set free [[$iterm getInst] getName] 1 }
}
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free [$net getName]]} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design -slew_margin 50 -cap_margin 50
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name]} continue
    if {![dict exists $before $name]} {
        lappend added $inst
        dict set new_cells $name 1
        continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "cells added by the repair: [expr {[llength $added] - [llength $eco_cells]}]"
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set_placement_padding -masters $tie_cell -left 0 -right 0
global_connect

# nets of the new cells lose their wires; no other cell could move
set changed_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed_nets [$net getName] $net
    }
}
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets routed again: [dict size $changed_nets]"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# The detailed router, in a session of its own, takes each one-track jog of a clock trunk
# for a spacing error of its non-default rule, rips the trunks up and leaves them open
# without a message: 22 trunk nets in the first trial of this script, as in the release's
# ECO round (run eco-3). Their wires are destroyed, so that they are routed from their
# guides with the rule, as in the first route.
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr trunk_nets
}
puts "trunk nets routed again: $trunk_nets"

# the edit judged at global route: the new end points' slack on estimated wires
estimate_parasitics -global_routing
set_cmd_units -time ns
set end_pins [lmap end $eco_ends {
    lassign $end kind instances pin
    if {$kind ne "pin"} continue
    get_pins [db_name [lindex $instances 0]]/$pin
}]
report_checks -path_delay max -through $end_pins -format end -group_path_count 5 -corner $slow_corner
report_checks -path_delay min -through $end_pins -format end -group_path_count 5 -corner $fast_corner
set worst_setup [tcl::mathfunc::min {*}[lmap pin $end_pins {get_property $pin slack_max}]]
set worst_hold [tcl::mathfunc::min {*}[lmap pin $end_pins {get_property $pin slack_min}]]
puts [format "changed end points at global route: worst setup %.3f ns, worst hold %.3f ns" $worst_setup $worst_hold]
if {$worst_hold < 0} { error "the new cones miss hold at global route" }

filler_placement $filler_cells
global_connect
check_placement

route_eco
save_stage eco_unrepaired
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin -allow_congestion
    filler_placement $filler_cells
    global_connect
    route_eco
}
check_antennas -report_file $build/reports/eco_antennas.log

foreach inst $dead_diodes { odb::dbInst_destroy $inst }
remove_fillers
filler_placement $filler_cells
global_connect
check_placement
puts "diodes removed: [llength $dead_diodes]"

set open [open_nets]
puts "open nets: [llength $open]"
if {[llength $open]} { error "[llength $open] nets open after the route: [lrange $open 0 19]" }

density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
report_design_area
save_stage eco_routed
write_def $build/eco_routed.def
write_verilog $build/eco_routed.v

# slew and load on the extracted wires, after the database is saved because extraction
# drops the router's patches
# Antenna diodes load their nets after the edit, and took one net of release 1.0 over
# the slew limit (run signoff-14). The stage fails on any miss at any corner.
extract_corners eco
foreach corner $corners {
    read_spef -corner $corner $build/eco_$corner.spef
}
set misses 0
foreach corner $corners {
    set file $build/reports/eco_after_$corner.electrical
    report_check_types -max_slew -max_capacitance -violators -format end -corner $corner > $file
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[string match *VIOLATED* $line]} {
            puts "FAIL $corner: [string trim $line]"
            incr misses
        }
    }
    close $channel
}
puts "slew and load misses: $misses"
if {$misses} { error "$misses slew and load misses after the ECO" }

