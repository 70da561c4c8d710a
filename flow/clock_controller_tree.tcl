# the clock controllers' own clock
# Each controller's flops (pin synchronisers and mode state) run on the output of its
# controller-clock mux, the functional clock or sclk. Straight from the mux they took the
# clock at the pin, 2.08 ns ahead of the tree's mean in shift mode at the slow corner, and
# sign-off found no tree between the pin and them (run signoff-3). A clock buffer beside
# the flops now drives them, and delay buffers ahead of it are added one at a time until
# the flops arrive within controller_lead_limit of the mean arrival at the domain's tree
# sinks. A chain that ended in a delay buffer gave 259.5 ps of clock-pin slew at the
# typical corner (run signoff-5).
# Sourced by flow/cts.tcl after the tree is balanced, with the clocks propagated.

set controller_clock_cell sky130_fd_sc_hd__clkbuf_4
set controller_delay_cell sky130_fd_sc_hd__clkdlybuf4s25_2
set controller_lead_limit 0.2
set controller_chain_max 8

proc mean_arrival {pins clock} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [clock_arrival $pin $clock]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    if {$count == 0} { error "no clock arrival at the sinks of $clock" }
    return [expr {$sum / $count}]
}

foreach {domain clock} {mclk mclk aclk aclk} {
    set mux [$block findInst u_${domain}_occ.u_occ_select.u_mux]
    if {$mux eq "NULL"} { error "no controller clock mux in u_${domain}_occ" }
    set tree_root [$block findInst u_${domain}_occ.u_select.u_mux]
    set target [mean_arrival [sinks_below $tree_root] $clock]

    set source_net [[$mux findITerm X] getNet]
    set flops [lmap iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {![llength $flops]} { error "the controller clock of $domain drives nothing" }
    set xs [lmap iterm $flops {lindex [centre_of [$iterm getInst]] 0}]
    set ys [lmap iterm $flops {lindex [centre_of [$iterm getInst]] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set sink_pins [lmap iterm $flops {sta::find_pin [$iterm getName]}]

    # the clock buffer at the flops, then each delay buffer between the mux and the chain
    set master [[ord::get_db] findMaster $controller_clock_cell]
    set head [odb::dbInst_create $block $master controller_clock_${domain}_1]
    set net [odb::dbNet_create $block controller_clock_${domain}_1]
    $net setSigType CLOCK
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect $net
    }
    [$head findITerm A] connect $source_net
    [$head findITerm X] connect $net
    $head setLocation $x $y
    $head setPlacementStatus PLACED
    estimate_parasitics -placement
    set count 1
    set gap [expr {$target - [mean_arrival $sink_pins $clock]}]
    while {$gap > $controller_lead_limit && $count < $controller_chain_max} {
        incr count
        set buffer [insert_clock_buffer [$head findITerm A] $controller_delay_cell controller_clock_${domain}_$count]
        set next [expr {$target - [mean_arrival $sink_pins $clock]}]
        if {abs($next) > abs($gap)} {
            remove_clock_buffer $buffer
            incr count -1
            break
        }
        set head $buffer
        set gap $next
    }
    detailed_placement
    estimate_parasitics -placement
    set arrival [mean_arrival $sink_pins $clock]
    puts [format "%s controller clock: %d buffers, flops at %.3f ns against the tree's mean %.3f ns" \
        $domain $count $arrival $target]
    if {$target - $arrival > $controller_lead_limit} {
        puts "WARNING: $domain controller flops still lead the tree's mean by [format %.3f [expr {$target - $arrival}]] ns"
    }
}

# scan lockup latches
# A lockup latch takes its domain's clock at the controller's output, on the net into the
# trunk. Its wire there gave 166 ps of clock-pin slew at the typical corner (run signoff-3),
# so a small clock buffer beside each latch now drives its gate pin alone.
set lockup_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set lockups 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set gate [$inst findITerm GATE_N]
    set root [$gate getNet]
    if {$root eq "NULL"} { error "[$inst getName] has no clock" }
    set buffer [odb::dbInst_create $block $lockup_buffer_master [$inst getName]_clock]
    set net [odb::dbNet_create $block [$inst getName]_clock]
    $net setSigType CLOCK
    $gate disconnect
    $gate connect $net
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    lassign [centre_of $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr lockups
}
detailed_placement
puts "lockup latches with a clock buffer of their own: $lockups"
