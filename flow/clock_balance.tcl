# delay matching by size
# Branches of the tree with a light load arrive early. From the trunks down to the leaf
# gates, a driver is taken a size smaller while every sink below it still arrives no later
# than the domain's latest sink, and its output slew stays within the limit of its level.
# A leaf gate's limit keeps the clock pins near 0.13 ns at the typical corner.

# register and SRAM clock pins below an instance
proc sinks_below {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set below [$load getInst]
            set cell [[$below getMaster] getName]
            if {[regexp {__(clkbuf|clkinv|sdlclkp)_} $cell]} {
                lappend sinks {*}[sinks_below $below]
            } else {
                lappend sinks [sta::find_pin [$load getName]]
            }
        }
    }
    return $sinks
}

proc latest_below {sinks clock} {
    set latest 0.0
    foreach pin $sinks {
        set time [clock_arrival $pin $clock]
        if {$time ne "" && $time > $latest} { set latest $time }
    }
    return $latest
}

# resize and estimate the wires at the instance again, which resizing leaves without parasitics
proc resize_driver {cell master} {
    replace_cell $cell $master
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { est::estimate_parasitic_net $net }
    }
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [sta::find_pin [$iterm getName]] }
    }
}

# a clock buffer beside a clock input, and its removal
proc insert_clock_buffer {input cell name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set source [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[lrange [centre_of [$input getInst]] 0 1]
    $buffer setPlacementStatus PLACED
    est::estimate_parasitic_net [sta::find_net $name]
    est::estimate_parasitic_net [sta::find_net [$source getName]]
    return $buffer
}

proc remove_clock_buffer {buffer} {
    set source [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    odb::dbNet_destroy $net
    est::estimate_parasitic_net [sta::find_net [$source getName]]
}

set smaller {
    sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1
}

# levels from the top, with the output slew limit of each in ns at the slow corner
set balance_levels {trunk 0.5 branch 0.5 tap 0.4 leaf 0.22}
set pad_cell sky130_fd_sc_hd__clkbuf_2
set pad_gap 0.2
set pad_most 3

foreach clock {mclk aclk rclk} {
    if {$clock ni [lmap item [all_clocks] {get_name $item}]} continue
    set levels {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp "^clock_${clock}_(trunk|branch|tap)_" $name -> level]} {
            dict lappend levels $level $inst
        }
    }
    # leaf gates are the loads of the taps
    foreach tap [dict get $levels tap] {
        foreach load [[[$tap findITerm X] getNet] getITerms] {
            if {![$load isOutputSignal]} { dict lappend levels leaf [$load getInst] }
        }
    }
    set target [latest_below [concat {*}[lmap tap [dict get $levels tap] {sinks_below $tap}]] $clock]
    set resized 0
    foreach {level slew_limit} $balance_levels {
        foreach inst [dict get $levels $level] {
            set sinks [sinks_below $inst]
            if {![llength $sinks]} continue
            # a resize moves every sink below by much the same time, so the latest few stand for all
            set sinks [lmap item [lrange [lsort -real -decreasing -index 1 [lmap pin $sinks {
                set time [clock_arrival $pin $clock]
                if {$time eq ""} continue
                list $pin $time
            }]] 0 7] {lindex $item 0}]
            set cell [get_cells -of_objects [output_pin $inst]]
            while {[dict exists $smaller [[$inst getMaster] getName]]} {
                set master [[$inst getMaster] getName]
                if {$target - [latest_below $sinks $clock] < 0.02} break
                resize_driver $cell [dict get $smaller $master]
                if {[latest_below $sinks $clock] > $target || [get_property [output_pin $inst] slew_max] > $slew_limit} {
                    resize_driver $cell $master
                    break
                }
                incr resized
            }
        }
    }
    puts [format "%s: %d drivers taken smaller to match the latest sink at %.3f ns" $clock $resized $target]

    # buffers ahead of early leaf gates
    # A leaf gate on a light tap and branch stays early at its smallest size. Those sinks
    # arrived 0.52 ns ahead of the latest at the tree stage and 0.85 ns on the routed layout
    # (run signoff-5). Each leaf still pad_gap ahead of the target gets small clock buffers at
    # its clock input, one at a time, and a buffer that would make it the latest is taken out
    # again. A delay cell there (clkdlybuf4s25_1, 0.61 ns) overshot the target by 0.3 ns.
    set padded 0
    foreach inst [dict get $levels leaf] {
        if {![regexp {__(clkbuf|sdlclkp)_} [[$inst getMaster] getName]]} continue
        set sinks [sinks_below $inst]
        if {![llength $sinks]} continue
        set input [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        for {set count 1} {$count <= $pad_most && $target - [latest_below $sinks $clock] > $pad_gap} {incr count} {
            set buffer [insert_clock_buffer $input $pad_cell [$inst getName]_pad_$count]
            if {[latest_below $sinks $clock] > $target} {
                remove_clock_buffer $buffer
                break
            }
            incr padded
        }
    }
    puts [format "%s: %d buffers ahead of early leaf gates" $clock $padded]
}
