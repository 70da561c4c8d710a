# sclk tree
# sclk reaches the three clock selects (both controllers and the ring's mux) from its pin
# buffer. Unbuffered, its net ran 2.5 mm to the aclk controller with 1.99 ns of slew and
# 460 fF (run signoff-5). A chain of clock buffers now drives each select, repeated every
# sclk_repeat_distance on the way to the aclk controller, and each chain is lengthened with
# delay buffers until the domain's registers take sclk within sclk_window of the latest
# domain in shift mode.
# Sourced by flow/cts.tcl after the domains' trees and the controllers' chains are built.
# The session is in functional mode, where sclk is held low, so a probe clock on the pin
# gives sclk's arrival at each select while the domains' own clocks give the trees below.

set sclk_buffer_cell sky130_fd_sc_hd__clkbuf_16
set sclk_delay_cell sky130_fd_sc_hd__clkdlybuf4s25_2
set sclk_repeat_distance 700
set sclk_window 0.25
set sclk_chain_max 8

set sclk_groups {
    mclk {u_mclk_occ.u_select.u_mux u_mclk_occ.u_occ_select.u_mux}
    aclk {u_aclk_occ.u_select.u_mux u_aclk_occ.u_occ_select.u_mux}
    rclk {u_rclk_mux.u_mux}
}

proc sclk_buffer {name cell source loads x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[free_point $x $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# sclk's arrival at a select in shift mode, and the mean of the domain's registers
proc sclk_shift_mean {domain} {
    global sclk_groups sclk_func_tree
    set select [lindex [dict get $sclk_groups $domain] 0]
    set time [clock_arrival [sta::find_pin $select/A1] sclk_probe]
    if {$time eq ""} { error "no sclk arrival at $select/A1" }
    expr {$time + $sclk_func_tree($domain)}
}

set sclk_root [[[$block findInst sclk_pin_buffer] findITerm X] getNet]
lassign [[$block findInst sclk_pin_buffer] getLocation] root_x root_y

# tree delay of each domain below its select, from the functional clocks
foreach {domain selects} $sclk_groups {
    set select [$block findInst [lindex $selects 0]]
    set func_input [clock_arrival [sta::find_pin [$select getName]/A0] $domain]
    set sclk_func_tree($domain) [expr {[mean_arrival [sinks_below $select] $domain] - $func_input}]
}

# one clock buffer at each group, repeaters on the way
foreach {domain selects} $sclk_groups {
    set loads [lmap name $selects {[$block findInst $name] findITerm A1}]
    foreach iterm $loads {
        if {[$iterm getNet] ne $sclk_root} { error "[$iterm getName] is not on sclk's pin buffer" }
    }
    lassign [centre [lmap iterm $loads {load_point $iterm}]] x y
    set last [sclk_buffer sclk_${domain} $sclk_buffer_cell $sclk_root $loads $x $y]
    set sclk_first($domain) $last
    set distance [ord::dbu_to_microns [expr {abs($x - $root_x) + abs($y - $root_y)}]]
    set repeaters [expr {int($distance / $sclk_repeat_distance)}]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set input [$sclk_first($domain) findITerm A]
        set repeater [sclk_buffer sclk_${domain}_repeat_$index $sclk_buffer_cell $sclk_root [list $input] \
            [expr {round($root_x + ($x - $root_x) * $fraction)}] [expr {round($root_y + ($y - $root_y) * $fraction)}]]
        set sclk_first($domain) $repeater
    }
    puts [format "sclk to %s: %.0f um, %d repeaters" $domain $distance $repeaters]
}
detailed_placement
estimate_parasitics -placement

# probe clock on the pin
unset_case_analysis [get_ports sclk]
create_clock -name sclk_probe -period 40.0 [get_ports sclk]
set_propagated_clock [get_clocks sclk_probe]

# lengthen the early domains' chains towards the latest
# A delay buffer goes in front of the chain's first buffer, and comes out again where it
# would leave the domain further from the latest than before.
set means {}
foreach domain [dict keys $sclk_groups] { dict set means $domain [sclk_shift_mean $domain] }
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach domain [dict keys $sclk_groups] {
    set gap [expr {$latest - [dict get $means $domain]}]
    for {set count 1} {$gap > $sclk_window && $count <= $sclk_chain_max} {incr count} {
        set first $sclk_first($domain)
        set buffer [insert_clock_buffer [$first findITerm A] $sclk_delay_cell sclk_${domain}_delay_$count]
        set next [expr {$latest - [sclk_shift_mean $domain]}]
        if {abs($next) > abs($gap)} {
            remove_clock_buffer $buffer
            break
        }
        set sclk_first($domain) $buffer
        set gap $next
    }
}
detailed_placement
estimate_parasitics -placement
foreach domain [dict keys $sclk_groups] {
    puts [format "sclk in shift, %s registers at %.3f ns" $domain [sclk_shift_mean $domain]]
}

delete_clock [get_clocks sclk_probe]
set_case_analysis 0 [get_ports sclk]
