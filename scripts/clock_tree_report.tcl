# openroad -exit scripts/clock_tree_report.tcl, from the project's root
# environment: BUILD, PLATFORM, THREADS; STAGE names the database (default cts)

source flow/lib.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set ::clock_tree_built 1
open_stage $stage [list $slow_corner]
estimate_parasitics -placement
worst_slack -max

set insertion_limit 3.5
set skew_limit 0.6
set checked {mclk aclk}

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
set report [open $build/reports/$stage.clock_tree w]
foreach clock $checked {
    set sinks [concat [all_registers -clock $clock -edge_triggered -clock_pins] [get_pins $sram_clocks]]
    set arrivals {}
    set controller {}
    foreach pin $sinks {
        set time [clock_arrival $pin $clock]
        if {$time eq ""} continue
        set name [get_full_name $pin]
        if {[string match u_?clk_occ.* $name]} {
            lappend controller [list $name $time]
        } else {
            lappend arrivals [list $name $time]
        }
    }
    if {![llength $arrivals]} {
        puts "FAIL $clock: no sink reached by the clock"
        incr failed
        continue
    }
    set arrivals [lsort -real -index 1 $arrivals]
    lassign [lindex $arrivals 0] early_pin early
    lassign [lindex $arrivals end] late_pin late
    set skew [expr {$late - $early}]

    puts $report "$clock: [llength $arrivals] sinks, [llength $controller] controller flops"
    puts $report [format "  insertion %.3f ns (limit %.1f) at %s" $late $insertion_limit $late_pin]
    puts $report [format "  earliest  %.3f ns at %s" $early $early_pin]
    puts $report [format "  skew      %.3f ns (limit %.1f)" $skew $skew_limit]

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

    set verdict PASS
    if {$late > $insertion_limit || $skew > $skew_limit} {
        set verdict FAIL
        incr failed
    }
    puts $report [format "%s %s insertion %.3f skew %.3f" $verdict $clock $late $skew]
}
close $report
puts [exec cat $build/reports/$stage.clock_tree]
if {$failed} { exit 1 }
