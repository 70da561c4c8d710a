# openroad -exit scripts/clock_tree_report.tcl, from the project's root
# environment: BUILD, PLATFORM, THREADS; STAGE names the database (default cts); CORNER is
# slow (insertion, skew and slew), typical (slew) or fast (hold slack, reported only), one
# corner to a session; MODE is func (default) or shift, where sclk reaches every domain and
# its figures are reported without a limit

source flow/lib.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set corner_kind [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
switch $corner_kind {
    slow { set corner $slow_corner }
    typical { set corner [lsearch -inline $corners tt_*] }
    fast { set corner $fast_corner }
    default { error "CORNER is slow or typical, not $corner_kind" }
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::clock_tree_built 1
open_stage $stage [list $corner] $mode
estimate_parasitics -placement
worst_slack -max

set insertion_limit 3.5
set skew_limit 0.6
set slew_limit 0.150
set timed [expr {$mode eq "func" ? {mclk aclk} : {}}]
set reported [expr {$mode eq "func" ? {mclk aclk rclk} : {sclk}}]

# late arrival of the rising clock edge at a pin, in ns
proc clock_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
        if {$name ne $clock} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

# sinks: edge-triggered register clock pins and the SRAM clock pins
# The clock controllers' own flops run on the unbuffered pin clock and talk only to the
# controller, so they are listed apart and kept out of the skew.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]
set failed 0
set report [open $build/reports/$stage.clock_tree_$corner_kind w]
puts $report "$stage at $corner in $mode mode"
foreach clock $reported {
    if {$clock ni [lmap item [all_clocks] {get_name $item}]} {
        puts $report "FAIL $clock: no such clock"
        incr failed
        continue
    }
    set sinks [concat [all_registers -clock $clock -edge_triggered -clock_pins] [get_pins $sram_clocks]]
    set arrivals {}
    set controller {}
    set worst_slew 0.0
    set slew_pin ""
    set over 0
    foreach pin $sinks {
        set time [clock_arrival $pin $clock]
        if {$time eq ""} continue
        set name [get_full_name $pin]
        if {[string match u_?clk_occ.* $name]} {
            lappend controller [list $name $time]
            continue
        }
        lappend arrivals [list $name $time]
        set slew [get_property $pin slew_max]
        if {$slew > $slew_limit} { incr over }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set slew_pin $name
        }
    }
    if {![llength $arrivals]} {
        puts $report "FAIL $clock: no sink reached by the clock"
        incr failed
        continue
    }
    set arrivals [lsort -real -index 1 $arrivals]
    lassign [lindex $arrivals 0] early_pin early
    lassign [lindex $arrivals end] late_pin late
    set skew [expr {$late - $early}]

    puts $report "$clock: [llength $arrivals] sinks, [llength $controller] controller flops"
    puts $report [format "  insertion %.3f ns at %s" $late $late_pin]
    puts $report [format "  earliest  %.3f ns at %s" $early $early_pin]
    puts $report [format "  skew      %.3f ns" $skew]
    if {$corner_kind eq "typical"} {
        puts $report [format "  slew      %.3f ns at %s, %d pins over %.3f" $worst_slew $slew_pin $over $slew_limit]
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
    set misses {}
    if {$corner_kind eq "slow" && $clock in $timed} {
        if {$late > $insertion_limit} { lappend misses [format "insertion %.3f over %.1f" $late $insertion_limit] }
        if {$skew > $skew_limit} { lappend misses [format "skew %.3f over %.1f" $skew $skew_limit] }
    }
    if {$corner_kind eq "typical" && $over} {
        lappend misses [format "slew %.3f over %.3f at %d pins" $worst_slew $slew_limit $over]
    }
    if {[llength $misses]} {
        puts $report "FAIL $clock [join $misses {, }]"
        incr failed
    } else {
        puts $report [format "PASS %s insertion %.3f skew %.3f slew %.3f" $clock $late $skew $worst_slew]
    }
}
close $report
puts [exec cat $build/reports/$stage.clock_tree_$corner_kind]
if {$failed} { exit 1 }
