# latest mclk sinks before the balance, into reports/cts_sinks.txt
# Each of the latest sinks is traced back to the clock pin, with the stage delays and the
# wire length along the tree, measured pin to pin as Manhattan distance.

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [centre_of [$iterm getInst]] x y }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc late_rise {pin_name} {
    clock_arrival [sta::find_pin $pin_name] $::sink_clock {rise fall}
}

# stages from the clock pin to a sink: cell, driver instance, delay in the cell and in the
# wire after it, wire length
proc trace_sink {iterm} {
    set block [ord::get_db_block]
    set stages {}
    set load $iterm
    while 1 {
        set net [$load getNet]
        set driver [$net getFirstOutput]
        set load_time [late_rise [$load getName]]
        lassign [pin_point $load] load_x load_y
        if {$driver eq "NULL"} {
            set bterm [lindex [$net getBTerms] 0]
            set box [$bterm getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set length [expr {abs($x - $load_x) + abs($y - $load_y)}]
            set stages [linsert $stages 0 [list port [$bterm getName] 0.0 $load_time $length]]
            break
        }
        set inst [$driver getInst]
        set driver_time [late_rise [$driver getName]]
        lassign [pin_point $driver] x y
        set length [expr {abs($x - $load_x) + abs($y - $load_y)}]
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" &&
                [[$candidate getMTerm] getName] in {A CLK A0 A1 S}} {
                set time [late_rise [$candidate getName]]
                if {$time ne "" && ($input eq "" || $time > $input_time)} {
                    set input $candidate
                    set input_time $time
                }
            }
        }
        set cell [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
        set cell_delay [expr {$input eq "" ? 0.0 : $driver_time - $input_time}]
        set stages [linsert $stages 0 [list $cell [$inst getName] $cell_delay [expr {$load_time - $driver_time}] $length]]
        if {$input eq ""} break
        set load $input
    }
    return $stages
}

proc report_clock_sinks {clock count file} {
    set ::sink_clock $clock
    set block [ord::get_db_block]
    set sinks {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        set time [late_rise [$iterm getName]]
        if {$time ne ""} { lappend sinks [list $iterm $time] }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set time [late_rise [$iterm getName]]
            if {$time ne ""} { lappend sinks [list $iterm $time] }
        }
    }
    set sinks [lsort -real -index 1 $sinks]
    set total [llength $sinks]
    if {!$total} { error "no $clock sinks" }
    set channel [open $file w]
    puts $channel [format "%s sinks %d  median %.3f  p99 %.3f  latest %.3f ns" $clock $total \
        [lindex $sinks [expr {$total / 2}] 1] [lindex $sinks [expr {int(0.99 * ($total - 1))}] 1] \
        [lindex $sinks end 1]]
    foreach item [lrange [lreverse $sinks] 0 [expr {$count - 1}]] {
        lassign $item iterm time
        set inst [$iterm getInst]
        lassign [pin_point $iterm] x y
        set stages [trace_sink $iterm]
        set length 0.0
        foreach stage $stages { set length [expr {$length + [lindex $stage 4]}] }
        puts $channel [format "\n%s %s %s  arrival %.3f ns  at %.0f %.0f um  tree length %.0f um  stages %d" \
            [$iterm getName] [unit_of [$iterm getName]] [[$inst getMaster] getName] $time $x $y $length [expr {[llength $stages] - 1}]]
        foreach stage $stages {
            lassign $stage cell driver cell_delay wire_delay wire_length
            puts $channel [format "  %-12s %-44s cell %.3f  wire %.3f ns  %5.0f um" $cell $driver $cell_delay $wire_delay $wire_length]
        }
    }
    close $channel
    puts [exec head -1 $file]
}
