# openroad -exit scripts/clock_tree_report.tcl, from the project's root
# environment: BUILD, PLATFORM, THREADS; STAGE names the database (default cts); CORNER is
# slow, typical or fast and MODE func, shift or capture, one of each to a session;
# INSERTION_LIMIT, SKEW_LIMIT and PIN_SLEW_LIMIT (ns) may tighten the limits, never loosen them

source flow/lib.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set corner_kind [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
switch $corner_kind {
    slow { set corner $slow_corner }
    typical { set corner [lsearch -inline $corners tt_*] }
    fast { set corner $fast_corner }
    default {
        puts "FAIL CORNER is slow, typical or fast, not $corner_kind"
        exit 1
    }
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# clocks that reach registers in each mode
# In shift, mclk and aclk reach only the controllers' latches and are reported beside sclk.
set mode_clocks {func {mclk aclk rclk} shift sclk capture {mclk aclk sclk}}
if {![dict exists $mode_clocks $mode]} {
    puts "FAIL MODE is func, shift or capture, not $mode"
    exit 1
}

# limits
proc limit {name value} {
    if {![info exists ::env($name)]} { return $value }
    set given $::env($name)
    if {![string is double -strict $given] || $given > $value} {
        puts "FAIL $name=$given: an override may only tighten $value"
        exit 1
    }
    return $given
}
set insertion_limit [limit INSERTION_LIMIT 3.5]
set skew_limit [limit SKEW_LIMIT 0.6]
set pin_slew_limit [limit PIN_SLEW_LIMIT 0.150]
set timed [expr {$mode in {func capture} ? {mclk aclk} : {}}]

set database $build/$stage.odb
if {![file exists $database]} {
    puts "FAIL no database $database"
    exit 1
}
set ::clock_tree_built 1
if {[catch {open_stage $stage [list $corner] $mode} message]} {
    puts "FAIL $database at $corner in $mode mode can't be read: $message"
    exit 1
}

# parasitics
# Detailed routes are extracted with the flow's rules, scaled like the estimate's layer rc
# for the corner. Without routes the placement estimate stands in.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
if {$stage in {final eco iecc} && !$routed} {
    puts "FAIL $database has no routed wires to extract"
    exit 1
}
if {$routed} {
    set rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
    set scale [dict get $rc_scale $corner]

    # The SPEF reader takes a node of a net named like an instance, as the clock tree's nets
    # are, for a pin of that instance and drops it, so such nets are renamed in this session.
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        for {set count 1} {[$block findNet $new] ne "NULL"} {incr count} { set new ${name}_net$count }
        $net rename $new
    }

    set spef $build/reports/$stage.clock_tree_${mode}_$corner_kind.spef
    set failure [catch {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
        write_spef $spef
        read_spef -corner $corner $spef
    } message]
    file delete $spef
    if {$failure} {
        puts "FAIL extraction of $database: $message"
        exit 1
    }
    set parasitics "extracted from $routed routed nets with [file tail $rules], scaled by $scale"

    # drivers left without extracted parasitics, wholly or towards some loads, checked
    # later against each clock network
    set listing $build/reports/$stage.clock_tree_${mode}_$corner_kind.unannotated
    report_parasitic_annotation -report_unannotated > $listing
    set channel [open $listing]
    set unannotated {}
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} continue
        if {[regexp {^  \S+$} $line]} continue
        if {![regexp {^ (\S+)$} $line -> name]} {
            puts "FAIL unparsed line in the parasitic annotation report: $line"
            exit 1
        }
        dict set unannotated $name 1
    }
    close $channel
    file delete $listing
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
worst_slack -max

# clock-path slew limits as the timer holds them, per clock and edge
set limits {}
set sdc $build/reports/$stage.clock_tree_${mode}_$corner_kind.sdc
write_sdc $sdc
set channel [open $sdc]
foreach line [split [read $channel] "\n"] {
    if {![string match "set_max_transition*-clock_path*" $line]} continue
    if {![regexp {^set_max_transition -clock_path (-rise |-fall )?(\S+) \[get_clocks \{([^\}]+)\}\]$} $line -> edge value names]} {
        puts "FAIL unparsed limit in the constraints: $line"
        exit 1
    }
    set edges [expr {$edge eq "" ? {rise fall} : [string trim [string trimleft $edge -]]}]
    foreach name $names {
        foreach edge $edges { dict set limits $name $edge $value }
    }
}
close $channel
file delete $sdc

proc carries {vertex clock} {
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            if {[regexp {^\S+ \S+ \S+ (\S+) [\^v] \(clock prop\)} [[$paths next] tag] -> name] && $name eq $clock} {
                $paths finish
                return 1
            }
        }
        $paths finish
    }
    return 0
}

# every pin that the clock reaches, from its source port through buffers, inverters, gates
# and muxes to the register and SRAM clock pins
# The walk follows every timing edge and keeps the pins where the timer propagates the
# clock, so that case analysis on the clock muxes is respected.
proc clock_network {clock} {
    set queue {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend queue {*}[$source vertices]
    }
    set pins {}
    set seen [dict create]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set vertex [lindex $queue $next]
        if {[dict exists $seen $vertex]} continue
        dict set seen $vertex 1
        if {![carries $vertex $clock]} continue
        lappend pins [$vertex pin]
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            lappend queue [[$edges next] to]
        }
        $edges finish
    }
    return [lsort -unique $pins]
}

# sinks: register clock pins and the SRAM clock pins
# The clock controllers' own flops run on the unbuffered pin clock and talk only to the
# controller, so they are listed apart and kept out of the skew.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]
set defined [lmap item [all_clocks] {get_name $item}]
set failed 0
set reached {}
set report [open $build/reports/$stage.clock_tree_${mode}_$corner_kind w]
puts $report "$stage at $corner in $mode mode"
puts $report "parasitics $parasitics"
if {![llength $sram_clocks]} {
    puts $report "FAIL no SRAM clock pin found"
    incr failed
}
set reported [dict get $mode_clocks $mode]
foreach clock $defined {
    if {$clock ni $reported} { lappend reported $clock }
}
foreach clock $reported {
    if {$clock ni $defined} {
        puts $report "FAIL $clock: no such clock"
        incr failed
        continue
    }
    set sinks [lsort -unique [concat [all_registers -clock $clock -edge_triggered -clock_pins] [get_pins $sram_clocks]]]
    set latches 0
    foreach pin [all_registers -clock $clock -level_sensitive -clock_pins] {
        if {[carries [lindex [$pin vertices] 0] $clock]} { incr latches }
    }
    set arrivals {}
    set controller {}
    set worst_slew 0.0
    set slew_pin ""
    set over 0
    foreach pin $sinks {
        set time [clock_arrival $pin $clock]
        if {$time eq ""} continue
        set name [get_full_name $pin]
        dict set reached $name 1
        if {[string match u_?clk_occ.* $name]} {
            lappend controller [list $name $time]
            continue
        }
        lappend arrivals [list $name $time]
        set slew [get_property $pin slew_max]
        if {$slew > $pin_slew_limit} { incr over }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set slew_pin $name
        }
    }

    # slew at every pin of the network, against the clock-path limit where the SDC sets one
    set network [clock_network $clock]
    set network_slew 0.0
    set network_pin ""
    set network_over {}
    set bare 0
    foreach pin $network {
        if {$routed && [$pin is_driver] && [dict exists $unannotated [get_full_name $pin]]} { incr bare }
        set slews [dict create rise [get_property $pin slew_max_rise] fall [get_property $pin slew_max_fall]]
        set slew [expr {max([dict get $slews rise], [dict get $slews fall])}]
        if {$slew > $network_slew} {
            set network_slew $slew
            set network_pin [get_full_name $pin]
        }
        if {[dict exists $limits $clock]} {
            set high 0
            dict for {edge value} [dict get $limits $clock] {
                if {[dict get $slews $edge] > $value} { set high 1 }
            }
            if {$high} { lappend network_over [list [get_full_name $pin] $slew] }
        }
    }
    if {[dict exists $limits $clock]} {
        set limit_text [join [lmap {edge value} [dict get $limits $clock] {format "%s %.3f" $edge $value}] ", "]
        set network_text "clock-path limit $limit_text ns, [llength $network_over] pins over"
    } else {
        set network_text "no clock-path limit set in the SDC"
    }

    if {![llength $arrivals] && (!$latches || $clock in [dict get $mode_clocks $mode])} {
        puts $report "FAIL $clock: no register or SRAM clock pin reached by the clock"
        incr failed
        continue
    }
    if {[llength $network] < 2} {
        puts $report "FAIL $clock: no clock network traced from its source"
        incr failed
        continue
    }
    puts $report "$clock: [llength $arrivals] sinks, [llength $controller] controller flops, $latches latches, [llength $network] network pins"
    puts $report [format "  network   %.3f ns at %s, %s" $network_slew $network_pin $network_text]
    foreach item [lrange [lsort -real -decreasing -index 1 $network_over] 0 9] {
        puts $report [format "  over      %.3f ns at %s" [lindex $item 1] [lindex $item 0]]
    }
    set misses {}
    if {$bare} { lappend misses "$bare clock nets without extracted parasitics" }
    if {[llength $network_over]} {
        lappend misses [format "network slew %.3f over the clock-path limit at %d pins" $network_slew [llength $network_over]]
    }

    # a clock that reaches only latches has no insertion or skew
    if {![llength $arrivals]} {
        if {[llength $misses]} {
            puts $report "FAIL $clock [join $misses {, }]"
            incr failed
        } else {
            puts $report [format "PASS %s latches only, network slew %.3f" $clock $network_slew]
        }
        continue
    }

    set arrivals [lsort -real -index 1 $arrivals]
    lassign [lindex $arrivals 0] early_pin early
    lassign [lindex $arrivals end] late_pin late
    set skew [expr {$late - $early}]
    puts $report [format "  insertion %.3f ns at %s" $late $late_pin]
    puts $report [format "  earliest  %.3f ns at %s" $early $early_pin]
    puts $report [format "  skew      %.3f ns" $skew]
    if {$corner_kind eq "typical"} {
        puts $report [format "  slew      %.3f ns at %s, %d clock pins over %.3f" $worst_slew $slew_pin $over $pin_slew_limit]
    } else {
        puts $report [format "  slew      %.3f ns at %s" $worst_slew $slew_pin]
    }
    if {$corner_kind eq "fast"} {
        set path [lindex [find_timing_paths -path_delay min -path_group $clock -sort_by_slack -group_path_count 1] 0]
        if {$path ne ""} {
            puts $report [format "  hold      %.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }

    # each unit's spread
    set units {}
    foreach sink $arrivals {
        lassign $sink name time
        set unit [unit_of $name]
        if {[dict exists $units $unit]} {
            lassign [dict get $units $unit] count low high
            dict set units $unit [list [incr count] [expr {min($low, $time)}] [expr {max($high, $time)}]]
        } else {
            dict set units $unit [list 1 $time $time]
        }
    }
    puts $report [format "  %-20s %6s %8s %8s" unit sinks early late]
    foreach unit [lsort [dict keys $units]] {
        puts $report [format "  %-20s %6d %8.3f %8.3f" $unit {*}[dict get $units $unit]]
    }
    foreach sink $controller {
        puts $report [format "  controller %s %.3f" {*}$sink]
    }

    # Insertion and skew are limits at the slow corner, clock-pin slew at the typical one.
    if {$corner_kind eq "slow" && $clock in $timed} {
        if {$late > $insertion_limit} { lappend misses [format "insertion %.3f over %.3f" $late $insertion_limit] }
        if {$skew > $skew_limit} { lappend misses [format "skew %.3f over %.3f" $skew $skew_limit] }
    }
    if {$corner_kind eq "typical" && $over} {
        lappend misses [format "slew %.3f over %.3f at %d clock pins" $worst_slew $pin_slew_limit $over]
    }
    if {[llength $misses]} {
        puts $report "FAIL $clock [join $misses {, }]"
        incr failed
    } else {
        puts $report [format "PASS %s insertion %.3f skew %.3f slew %.3f network slew %.3f" $clock $late $skew $worst_slew $network_slew]
    }
}

# A register or SRAM clock pin that no clock of the mode reaches has lost its clock.
set unclocked [lmap pin [lsort -unique [concat [all_registers -edge_triggered -clock_pins] [get_pins $sram_clocks]]] {
    set name [get_full_name $pin]
    if {[dict exists $reached $name]} continue
    set name
}]
if {[llength $unclocked]} {
    puts $report "FAIL [llength $unclocked] register or SRAM clock pins reached by no clock, such as [lrange $unclocked 0 4]"
    incr failed
}
close $report

# One puts of the whole report loses text past about 4 kB in OpenROAD's log, so the
# report goes out a line at a time.
set channel [open $build/reports/$stage.clock_tree_${mode}_$corner_kind]
while {[gets $channel line] >= 0} { puts $line }
close $channel
if {$failed} { exit 1 }
