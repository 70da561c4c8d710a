# electrical repair on the routed database
# Slew and load are repaired on the extracted wires, setup and hold are repaired after it
# at the slow and fast corners, the new and resized cells are legalised while every other
# cell stays locked, and only their nets and the clock trunks are routed again. Clock nets
# and the tree's cells are left untouched by the repair. Fill and fillers come out around
# the change.
source flow/lib.tcl
source flow/route_config.tcl
set ::clock_tree_built 1
# The typical corner is read as well: the clock-pin slew limit is set there.
open_stage eco_input [list $slow_corner $typical_corner $fast_corner]
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# each corner on its own extraction, the typical one on the flow's rules
# Sign-off and the project's clock report read the clock-pin slew at the typical corner
# alike (141.5 and 141 ps on signoff-9), and the kit's nominal rules read about 9 ps less.
# Judged on the nominal rules, the limit grew 243 drivers on signoff-9's layout, and one
# leaf gate moved by legalisation routed to 0.12 pF and 0.57 ns of slew (run eco-8).
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build/final_$corner.spef
}
read_spef -corner $typical_corner $build/final_flow.spef

# slew and load misses at each corner, into the stage's reports, with their number
proc electrical_misses {stage} {
    global build corners
    set total 0
    foreach corner $corners {
        set file $build/reports/${stage}_$corner.electrical
        report_check_types -max_slew -max_capacitance -violators -format end -corner $corner > $file
        set channel [open $file]
        set count [llength [lsearch -all [split [read $channel] "\n"] *VIOLATED*]]
        close $channel
        puts "$stage at $corner: $count slew and load misses"
        incr total $count
    }
    return $total
}
electrical_misses eco_before
puts "before the repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
report_clock_slack eco_before
report_worst_slack -min -digits 3

set block [ord::get_db_block]

# cells before the change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# clock tree on the extracted wires
# The tree is sized on placement estimates, and its nets route heavier: in run signoff-6 a
# tap net estimated at 0.15 pF routed to 0.20 pF, the latest mclk sink went from 3.56 to
# 3.82 ns, the skew to 0.67 ns, and 34 clock pins slewed past 0.150 ns at the typical
# corner. Clock drivers are taken a size larger here, in two steps.
# 1. Slew. The driver of each clock pin whose slew at the typical corner, where the
#    specification sets the limit, exceeds clock_pin_slew grows, whatever kind of cell it
#    is. Run signoff-8 took this limit at the slow corner (0.24 ns) and for flops and SRAMs
#    only; 38 pins stayed between 0.150 and 0.164 ns at the typical corner: behind leaf gates
#    sdlclkp_1 and _2 (slow to typical ratio 1.51, so under 0.24 at the slow corner), behind
#    the controllers' clkbuf_4 with 15 loads, and the controllers' latches behind the or3_1
#    u_hold_or, which no step sized.
# 2. Skew. A few rounds, the nearest driver that can grow above each sink later than
#    clock_skew_target after its domain's earliest. The insertion is not taken on here: on
#    signoff-6's database 3354 of 11760 mclk sinks arrive later than 3.34 ns in this stage's
#    terms (3.45 ns in the project's clock report), and a trial that grew, above each of
#    them, the driver with the slowest output grew 511 drivers and moved the latest sink
#    from 3.657 to 3.547 ns only, against 3.508 ns with the skew rounds alone (run eco-4).
#    A driver that a round has undone (grow_each, below) is passed over in later rounds for
#    the next one up.
# Either step judges each growth on its own (grow_each).
# The 10 ps under the slew limit leave room for the route of the resized cells.
set clock_pin_slew 0.140
set clock_skew_target 0.5
set clock_rounds 4
set larger {}
foreach {small big} {clkinv_4 clkinv_8 clkinv_8 clkinv_16 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16
                     sdlclkp_1 sdlclkp_2 sdlclkp_2 sdlclkp_4 or3_1 or3_2 or3_2 or3_4} {
    dict set larger sky130_fd_sc_hd__$small sky130_fd_sc_hd__$big
}

# drivers from a clock pin up to the first cell that is not a clock buffer, inverter or gate
proc clock_drivers {iterm} {
    set drivers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {__(clkbuf|clkinv|sdlclkp)_} $cell] || [string match u_?clk_occ.* [$inst getName]]} break
        lappend drivers $inst
        set input [$inst findITerm [expr {[string match *sdlclkp* $cell] ? "CLK" : "A"}]]
        set net [$input getNet]
    }
    return $drivers
}

# slew of a pin at one corner, the larger of rise and fall, in ns
proc corner_slew {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set scene [list [sta::find_scene $corner]]
    return [expr {max([$vertex slew_scenes_string rise $scene max 0 5], [$vertex slew_scenes_string fall $scene max 0 5])}]
}

proc grow {inst} {
    global larger
    set cell [[$inst getMaster] getName]
    if {![dict exists $larger $cell]} { return 0 }
    replace_cell [get_cells [$inst getName]] [dict get $larger $cell]
    return 1
}

# flop and SRAM clock pins of each domain, the controllers' own flops and latches apart
set clock_pins {}
foreach clock {mclk aclk rclk} {
    dict set clock_pins $clock [lmap pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {__s?df|^sky130_sram_} [get_property $cell ref_name]]} continue
        if {[string match u_?clk_occ.* [get_full_name $cell]]} continue
        set pin
    }]
}

# the sinks below each clock driver
set below {}
dict for {clock pins} $clock_pins {
    foreach pin $pins {
        foreach inst [clock_drivers [sta::sta_to_db_pin $pin]] { dict lappend below [$inst getName] [list $pin $clock] }
    }
}

# the latest arrival of each domain's sinks, in ns
proc domain_latest {} {
    global clock_pins
    set latest {}
    dict for {clock pins} $clock_pins {
        set times [lmap pin $pins {
            set time [clock_arrival $pin $clock]
            if {$time eq ""} continue
            set time
        }]
        dict set latest $clock [tcl::mathfunc::max 0 {*}$times]
    }
    return $latest
}

# the latest of a driver's own sinks as arrival and domain, or {} for a driver without one
proc latest_below {inst} {
    global below
    set latest {}
    if {![dict exists $below [$inst getName]]} { return {} }
    foreach item [dict get $below [$inst getName]] {
        set time [clock_arrival {*}$item]
        if {$time ne "" && (![llength $latest] || $time > [lindex $latest 0])} { set latest [list $time [lindex $item 1]] }
    }
    return $latest
}

# The cells of each row other than fill and decap, as left and right edge and name. A
# grown cell stays where it is only if its row has room for it between its neighbours,
# since the legalisation below moves only new and resized cells.
set fill_masters {}
foreach master $filler_cells { dict set fill_masters $master 1 }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $fill_masters [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend row_cells $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
}

# whether a cell, at its present size, fits between its neighbours in its row as placed
proc fits_in_row {inst} {
    global row_cells
    set box [$inst getBBox]
    set items [dict get $row_cells [$box yMin]]
    set own [lsearch -inline -index 2 -exact $items [$inst getName]]
    lassign $own start end
    set left -1
    set right ""
    foreach item $items {
        lassign $item x0 x1 name
        if {$name eq [$inst getName]} continue
        if {$x1 <= $start && $x1 > $left} { set left $x1 }
        if {$x0 >= $end && ($right eq "" || $x0 < $right)} { set right $x0 }
    }
    if {$left < 0 || $right eq ""} { return 0 }
    return [expr {$right - $left >= [$box xMax] - [$box xMin]}]
}

# Each driver is grown on its own and judged on the extracted wires at once. A growth is
# undone where the latest of the driver's own sinks comes no earlier (with gain set), or
# where the larger cell does not fit between its neighbours and its sinks arrive within
# clock_move_margin of their domain's latest: the legalisation then moves it, and the
# estimate, made on the wires as routed, does not see its new wires. On signoff-22's layout
# the skew round grew leaf gate g4523_1 from sdlclkp_2 to sdlclkp_4 behind a clkbuf_2 pad.
# The estimate put its sinks 0.020 ns earlier, but the row had no room, legalisation moved
# the gate 9.2 um across and one row up, its input wire went from 1.5 to 8.0 fF and its
# output from 13.2 to 16.2 fF, and its sink arrived at 3.510 ns routed, over the
# insertion limit, while the round judged only the domain's latest sink and skew. The move
# cost that sink 0.08 ns against the estimate; the margin is about twice that. On the same
# database the round undid that growth and five whose sinks came later, and mclk's latest
# sink routed to 3.459 ns in the project's clock report (run eco-14).
# Returns the growths kept as instance and former master; the growths undone go into the
# dictionary named by refused.
set clock_move_margin 0.15
proc grow_each {insts label gain refused} {
    global clock_move_margin
    upvar $refused undone
    set latest [domain_latest]
    set kept {}
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        set before [latest_below $inst]
        if {![grow $inst]} continue
        set after [latest_below $inst]
        set fits [fits_in_row $inst]
        set reason ""
        if {[llength $after]} {
            lassign $after time clock
            if {$gain && [lindex $before 0] <= $time} {
                set reason [format "its latest sink %.3f ns against %.3f before" $time [lindex $before 0]]
            } elseif {!$fits && $time > [dict get $latest $clock] - $clock_move_margin} {
                set reason [format "no room in its row, its latest sink %.3f ns against %s's %.3f" \
                    $time $clock [dict get $latest $clock]]
            }
        }
        if {$reason eq ""} {
            lappend kept $inst $master
            continue
        }
        set grown_master [[$inst getMaster] getName]
        replace_cell [get_cells [$inst getName]] $master
        dict set undone [$inst getName] 1
        puts [format "%s: %s to %s undone, %s" $label [$inst getName] [string range $grown_master 16 end] $reason]
    }
    return $kept
}

# step 1: every clock pin of a flop, latch or SRAM, in every domain
set grown 0
set refused {}
for {set round 0} {$round < 2} {incr round} {
    set drivers {}
    set over 0
    foreach pin [get_pins [all_registers -clock_pins]] {
        if {[get_property $pin slew_max] * 1e9 <= $clock_pin_slew} continue
        if {[corner_slew $pin $typical_corner] <= $clock_pin_slew} continue
        incr over
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || [dict exists $refused [[$driver getInst] getName]]} continue
        dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
    set count [expr {[llength [grow_each [dict values $drivers] slew 0 refused]] / 2}]
    puts [format "slew round %d: %d clock pins over %.3f ns at the typical corner, %d drivers, %d grown" \
        $round $over $clock_pin_slew [dict size $drivers] $count]
    incr grown $count
    if {!$count} break
}
puts "clock drivers grown for slew: $grown"

# step 2: flop and SRAM clock pins of mclk and aclk
foreach clock {mclk aclk} {
    set previous {}
    set restore {}
    for {set round 0} {$round <= $clock_rounds} {incr round} {
        set arrivals [lsort -real -index 1 [lmap pin [dict get $clock_pins $clock] {
            set time [clock_arrival $pin $clock]
            if {$time eq ""} continue
            list $pin $time
        }]]
        set earliest [lindex $arrivals 0 1]
        set latest [lindex $arrivals end 1]
        set skew [expr {$latest - $earliest}]

        # a round that leaves the latest sink no earlier or the skew no smaller is undone
        if {[llength $previous] && ($latest >= [lindex $previous 0] || $skew >= [lindex $previous 1])} {
            foreach {inst master} $restore { replace_cell [get_cells [$inst getName]] $master }
            set count [expr {[llength $restore] / 2}]
            incr grown -$count
            puts [format "%s round %d: latest %.3f ns, skew %.3f ns, against %.3f and %.3f before; %d drivers restored, stopped" \
                $clock $round $latest $skew {*}$previous $count]
            break
        }
        if {$round == $clock_rounds} {
            puts [format "%s round %d: earliest %.3f ns, latest %.3f ns; rounds done" $clock $round $earliest $latest]
            break
        }
        set previous [list $latest $skew]

        set limit [expr {$earliest + $clock_skew_target}]
        set drivers {}
        foreach item $arrivals {
            lassign $item pin time
            if {$time <= $limit} continue
            foreach inst [clock_drivers [sta::sta_to_db_pin $pin]] {
                if {[dict exists $refused [$inst getName]]} continue
                if {[dict exists $larger [[$inst getMaster] getName]]} {
                    dict set drivers [$inst getName] $inst
                    break
                }
            }
        }
        set restore [grow_each [dict values $drivers] "$clock round $round" 1 refused]
        set count [expr {[llength $restore] / 2}]
        puts [format "%s round %d: earliest %.3f ns, latest %.3f ns, %d drivers grown" $clock $round \
            $earliest $latest $count]
        if {!$count} break
        incr grown $count
    }
}
puts "clock drivers grown: $grown"

# The incremental route starts ahead of the first new cell, since it routes only the nets
# that change after its start: pads inserted before it were left without guides and
# stayed open (run eco-10).
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
remove_fillers

global_route -start_incremental

# step 3: early clock nets
# The placement estimate of some trunk and branch nets is heavier than their route. On
# signoff-20's layout the path to u_clb1.u_sram/clk1 came 0.35 ns earlier once extracted
# (3.175 to 2.826 ns), while the latest sink went from 3.378 to 3.456 ns, and the skew of
# 0.630 ns broke the limit. A clock net whose every load is a sink that arrives more than
# clock_skew_target before its domain's latest gets one pad buffer after its driver, a
# clkbuf_2 for one load and a clkbuf_8 for more. A pad adds about 0.25 ns, so no sink
# becomes the latest.
set padded 0
foreach clock {mclk aclk} {
    set arrivals {}
    foreach pin [dict get $clock_pins $clock] {
        set time [clock_arrival $pin $clock]
        if {$time ne ""} { lappend arrivals [list [sta::sta_to_db_pin $pin] $time] }
    }
    set latest [lindex [lsort -real -index 1 $arrivals] end 1]
    set early {}
    foreach item $arrivals {
        lassign $item sink time
        if {$latest - $time > $clock_skew_target} { dict set early $sink $time }
    }
    # the nets are all taken before the first pad, which starts a net of its own
    set nets {}
    dict for {sink time} $early {
        set net [$sink getNet]
        if {[dict exists $nets $net] || [$net getFirstOutput] eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![dict exists $early $iterm]} {
                set loads {}
                break
            }
            lappend loads [sta::find_pin [$iterm getName]]
        }
        if {[llength $loads]} { dict set nets $net [list $loads $time] }
    }
    dict for {net item} $nets {
        lassign $item loads time
        set driver [$net getFirstOutput]
        set pad_cell [expr {[llength $loads] == 1 ? "sky130_fd_sc_hd__clkbuf_2" : "sky130_fd_sc_hd__clkbuf_8"}]
        incr padded
        lassign [centre_of [$driver getInst]] x y
        insert_buffer -buffer_cell $pad_cell -net [$net getName] -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_clock_pad_$padded -net_name eco_clock_pad_$padded
        # insert_buffer may number the names it is given, so the pad is found from a load
        set pad_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        set pad [[$pad_net getFirstOutput] getInst]
        if {[[$pad getMaster] getName] ne $pad_cell} { error "no $pad_cell ahead of the loads of [$net getName]" }
        $pad_net setSigType CLOCK
        puts [format "%s: %d sinks of %s from %.3f ns, %.3f ns before the latest, padded by %s" $clock \
            [llength $loads] [$net getName] $time [expr {$latest - $time}] [$pad getName]]
    }
}
puts "early clock nets padded: $padded"

# the clock tree: nets marked as clock by the tree builder or carrying a non-default rule,
# and the buffers and inverters that drive them. Clock gates and the controllers' muxes stay
# free, since their enable and select pins are data loads that repair may need to buffer.
set clock_net_names {}
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets $net }
    if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} continue
    dict set clock_net_names [$net getName] 1
}
set clock_nets [dict size $clock_net_names]
set clock_cells 0
foreach name [dict keys $clock_net_names] {
    set net [$block findNet $name]
    set_dont_touch [get_nets -quiet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set tree_cell 1
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            set in [$pin getNet]
            if {$in eq "NULL" || ![dict exists $clock_net_names [$in getName]]} { set tree_cell 0 }
        }
        if {!$tree_cell} continue
        set_dont_touch [get_cells -quiet [$inst getName]]
        incr clock_cells
    }
}
puts "untouched: $clock_nets clock nets and $clock_cells tree cells"

# Slew and load are repaired only where the extracted wires break a limit. On signoff-6's
# database, with no miss at the limits, the margins of 20% still inserted a clkbuf_1
# (wire18831) whose net routed to 122 fF against its 81 fF, with 2.2 ns of slew (run
# signoff-7).
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    repair_design -slew_margin 20 -cap_margin 20
}
# loads still over their slew limit at the slow corner
# The repair leaves a long wire whose driver is already the largest buffer: scan_enable_6_1
# ran 2 mm from one buf_16 to four others and reached 1.04 ns at the far one (run signoff-18).
# Each such load gets a buffer halfway along the wire from its driver.
electrical_misses eco_repaired
set channel [open $build/reports/eco_repaired_$slow_corner.electrical]
set section ""
set far_loads {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} continue
    if {$section eq "slew" && [regexp {^(\S+)\s.*VIOLATED} $line -> name]} { lappend far_loads $name }
}
close $channel
set inserted 0
foreach name $far_loads {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {![$iterm isInputSignal] || [[$iterm getNet] isDoNotTouch] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [centre_of [$iterm getInst]] load_x load_y
    lassign [centre_of [$driver getInst]] driver_x driver_y
    set x [ord::dbu_to_microns [expr {($load_x + $driver_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($load_y + $driver_y) / 2}]]
    incr inserted
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
        -load_pins [get_pins $name] -location [list $x $y] -buffer_name eco_slew_$inserted -net_name eco_slew_$inserted
}
puts "loads over the slew limit at the slow corner after the repair: [llength $far_loads], buffered: $inserted"

repair_timing -setup -setup_margin $setup_margin -max_passes 3
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# The clock network is free again for the antenna repair: a diode on a leaf gate's net,
# which the route of resized gates can leave over the ratio, stopped a trial with "Attempt
# to connect iterm to dont_touch net" (run eco-4).
foreach name [dict keys $clock_net_names] {
    set net [$block findNet $name]
    unset_dont_touch [get_nets -quiet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { unset_dont_touch [get_cells -quiet [[$iterm getInst] getName]] }
    }
}

# unchanged cells are locked while the new and resized ones are legalised
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# The routed database has a tie cell without its padding (leaf_89_mclk_core_15665 in run
# eco-3), which check_placement would fail, so the padding holds for legalisation only.
set_placement_padding -masters $tie_cell -left 0 -right 0
global_connect

# nets of new, moved and resized cells lose their wires
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
puts "cells added, moved or resized: $changed, locked around legalisation: [llength $locked]"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt -allow_congestion

# The detailed router, in a session of its own, takes each one-track jog of a trunk for a
# spacing error of the non-default rule, rips the trunks up and leaves most of them open
# without a message (run eco-3). Their wires are destroyed, so that they are routed from
# their guides with the rule, as in the first route.
foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "trunk nets routed again: [llength $trunk_nets]"

filler_placement $filler_cells
global_connect
check_placement

# The router can stop on a pin of a net that the change did not touch (DRT-1231, a pin
# without access point; run signoff-17). The nets of such pins lose their wires and the
# route runs again.
proc route_eco {} {
    global build
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set log $build/reports/eco_route.log
        utl::redirectFileBegin $log
        set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]
        utl::redirectFileEnd
        set channel [open $log]
        set text [read $channel]
        close $channel
        puts -nonewline $text
        if {!$failed} return
        if {![string match *DRT-1231* $message]} { error $message }
        set cleared 0
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $pin, which the database does not hold" }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            incr cleared
        }
        if {!$cleared} { error "DRT-1231 without a pin in the router's log" }
        puts "route attempt $attempt stopped on DRT-1231: $cleared nets lose their wires and are routed again"
    }
    error "detailed route stopped on DRT-1231 in every attempt"
}

route_eco
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin -allow_congestion
    filler_placement $filler_cells
    global_connect
    route_eco
}
check_antennas -report_file $build/reports/eco_antennas.log

# open nets
# Neither the router nor design_is_routed reports a net whose wire misses a pin, so every
# net is checked here: the shapes of its wire, vias and pins must form one piece.
proc root_of {name index} {
    upvar $name parent
    while {[lindex $parent $index] != $index} {
        lset parent $index [lindex $parent [lindex $parent $index]]
        set index [lindex $parent $index]
    }
    return $index
}

proc join_pieces {name first second} {
    upvar $name parent
    lset parent [root_of parent $first] [root_of parent $second]
}

set path [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets [$net getName] }
        continue
    }

    # rectangles {layer xmin ymin xmax ymax}; the boxes of one via or one pin share an owner
    set rects {}
    set owners {}
    set count 0
    set walk [odb::new_dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $piece]} {
            set shape [$piece cget -shape]
            incr count
            if {![$shape isVia]} {
                lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                lappend owners wire$count
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            set dx [expr {[$shape xMin] - [$box xMin]}]
            set dy [expr {[$shape yMin] - [$box yMin]}]
            foreach cut [$via getBoxes] {
                lappend rects [list [[$cut getTechLayer] getName] [expr {[$cut xMin] + $dx}] [expr {[$cut yMin] + $dy}] \
                    [expr {[$cut xMax] + $dx}] [expr {[$cut yMax] + $dy}]]
                lappend owners via$count
            }
        }
    }
    odb::delete_dbWirePathItr $walk
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            lappend owners pin[$iterm getId]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend owners port[$bterm getId]
            }
        }
    }

    set size [llength $rects]
    set parent {}
    for {set index 0} {$index < $size} {incr index} { lappend parent $index }
    set first {}
    foreach owner $owners index [lsearch -all $owners *] {
        if {[string match wire* $owner]} continue
        if {[dict exists $first $owner]} {
            join_pieces parent $index [dict get $first $owner]
        } else {
            dict set first $owner $index
        }
    }
    set order [lmap item [lsort -integer -index 1 [lmap rect $rects index [lsearch -all $rects *] {list $index [lindex $rect 1]}]] {lindex $item 0}]
    for {set a 0} {$a < $size} {incr a} {
        set this [lindex $order $a]
        lassign [lindex $rects $this] layer x0 y0 x1 y1
        for {set b [expr {$a + 1}]} {$b < $size} {incr b} {
            set that [lindex $order $b]
            lassign [lindex $rects $that] other u0 v0 u1 v1
            if {$u0 > $x1} break
            if {$other ne $layer || $v0 > $y1 || $v1 < $y0} continue
            join_pieces parent $this $that
        }
    }
    set roots {}
    dict for {owner index} $first {
        if {[string match via* $owner]} continue
        dict set roots [root_of parent $index] 1
    }
    if {[dict size $roots] > 1} { lappend open_nets [$net getName] }
}
puts "open nets: [llength $open_nets]"
if {[llength $open_nets]} {
    error "[llength $open_nets] nets open after the route: [lrange $open_nets 0 19]"
}

density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json

report_design_area
save_stage eco
write_def $build/eco.def
write_verilog $build/eco.v

# the repaired wires extracted at each corner, after the database is saved because
# extraction drops the router's patches
extract_corners eco
foreach corner [list $slow_corner $typical_corner $fast_corner] {
    read_spef -corner $corner $build/eco_$corner.spef
}
set misses [electrical_misses eco_after]
puts "after the repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
report_clock_slack eco_after
report_worst_slack -min -digits 3

# Antenna diodes load their nets after the slew and load repair, and took one net over the
# slew limit at the slow corner (signoff-14). Misses are listed here and left to sign-off's
# electrical check, which fails on them, so that the rest of the run still reports.
foreach corner [list $slow_corner $typical_corner $fast_corner] {
    set channel [open $build/reports/eco_after_$corner.electrical]
    foreach line [split [read $channel] "\n"] {
        if {[string match *VIOLATED* $line]} { puts "FAIL $corner: [string trim $line]" }
    }
    close $channel
}
puts "slew and load misses after the antenna repair: $misses"
