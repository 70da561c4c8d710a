# environment: BUILD (stage databases and reports), PLATFORM (run-time SRAM views), THREADS

source flow/config.tcl
set build $::env(BUILD)
set platform $::env(PLATFORM)
set_thread_count $::env(THREADS)
file mkdir $build/reports

# the cells' LEF is the run-time copy of flow/platform.tcl, with the antenna diode's true pin
proc read_views {} {
    global tech_lef cell_lef platform srams
    read_lef $tech_lef
    read_lef $platform/[file tail $cell_lef]
    foreach macro $srams { read_lef $platform/$macro.lef }
}

# liberty of each corner named
proc read_timing {names} {
    global cell_lib_dir platform srams timing_corners
    define_corners {*}$names
    foreach corner $names {
        read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
        foreach macro $srams { read_liberty -corner $corner $platform/${macro}_TT_1p8V_25C.lib }
    }
    set timing_corners $names
}

# constraints of the mode, then wire rc for the linked design
proc read_constraints {mode} {
    global timing_corners rc_scale signal_layers clock_layers

    # Asynchronous pins have no input delay and are bounded by set_max_delay alone. The
    # default arrival clock starts them at zero, so that the bound is timed at all.
    sta::set_use_default_arrival_clock 1
    read_sdc flow/constraints/iecc_$mode.sdc

    # the flow's layer rc, correlated with routed sky130hd blocks, scaled for each corner
    set channel [open $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl]
    set layers [lsearch -all -inline [split [read $channel] "\n"] {set_layer_rc *}]
    close $channel
    foreach corner $timing_corners {
        set scale [dict get $rc_scale $corner]
        foreach line $layers {
            set args [lrange $line 1 end]
            foreach key {-capacitance -resistance} {
                set at [lsearch $args $key]
                if {$at >= 0} { lset args $at+1 [expr {[lindex $args $at+1] * $scale}] }
            }
            set_layer_rc -corner $corner {*}$args
        }
        set_wire_rc -corner $corner -signal -layers $signal_layers
        set_wire_rc -corner $corner -clock -layers $clock_layers
    }
}

# late arrival of the rising clock edge at a pin, in ns
# Reading the pin's arrival first brings the timing up to date after a resize. The pin's
# own arrival property also carries the falling edge through the controllers' latches, so
# the clock's rising paths are taken by their tags. Through inverters the pin's falling
# transition follows the rising edge, so the tree's internal pins are read both ways.
proc clock_arrival {pin clock {transitions rise}} {
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    foreach transition $transitions {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
            if {$name ne $clock} continue
            set time [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
        $paths finish
    }
    return $latest
}

# wire parasitics of the routed block, one SPEF for each corner as BUILD/NAME_CORNER.spef
# Each corner is extracted with the kit's rules, as at sign-off: maximum wires at the slow
# corner, minimum at the fast one and nominal at the typical one.
proc extract_corners {name} {
    global build corners slow_corner fast_corner
    define_process_corner -ext_model_index 0 X
    foreach corner $corners {
        set rules nom
        if {$corner eq $slow_corner} { set rules max }
        if {$corner eq $fast_corner} { set rules min }
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $build/${name}_$corner.spef
    }
}

# an instance's centre in database units, with the instance
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

proc open_stage {stage corners {mode func}} {
    global build
    read_timing $corners
    read_db $build/$stage.odb
    read_constraints $mode
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}

# worst slack of each clock and the total negative slack, into the stage's report
# Paths into the clock controllers' latches borrow time and end at zero slack, so the
# worst slack of a clock is taken over the other paths.
proc report_clock_slack {stage} {
    global build
    set channel [open $build/reports/$stage.slack w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst ""
        foreach path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 50] {
            set cell [get_cells -of_objects [get_property $path endpoint]]
            if {[llength $cell] && [string match *__dlx* [get_property $cell ref_name]]} continue
            set worst [get_property $path slack]
            break
        }
        if {$worst eq ""} continue
        puts $channel [format "%-6s wns %8.3f" $name [expr {min(0.0, $worst)}]]
        puts $channel [format "%-6s worst %6.3f" $name $worst]
    }
    puts $channel [format "tns %10.3f" [total_negative_slack -max]]
    close $channel
    puts [exec cat $build/reports/$stage.slack]
}

# endpoints within 3 ns of failing, grouped by the units of their start and end
# registers, worst first
proc report_unit_paths {stage} {
    global build
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 3.0]
    set worst {}
    set count {}
    foreach path $paths {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {[llength $cell] && [string match *__dlx* [get_property $cell ref_name]]} continue
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set key [list [unit_of $from] [unit_of $to]]
        set slack [get_property $path slack]
        dict incr count $key
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $from $to]
        }
    }
    set channel [open $build/reports/$stage.units w]
    puts $channel [format "%-22s %-22s %8s %8s  %s" from to endpoints worst "worst path"]
    foreach key [lsort -real -index 1 [lmap key [dict keys $worst] {list $key [lindex [dict get $worst $key] 0]}]] {
        set key [lindex $key 0]
        lassign [dict get $worst $key] slack from to
        puts $channel [format "%-22s %-22s %8d %8.3f  %s -> %s" {*}$key [dict get $count $key] $slack $from $to]
    }
    close $channel
    puts [exec head -30 $build/reports/$stage.units]
}

# the unit is the first level of the instance name; ports stand for their interface
proc unit_of {name} {
    if {[string first / $name] < 0} { return "port [lindex [split $name _] 0]" }
    set inst [lindex [split $name /] 0]
    if {[string first . $inst] < 0} { return top }
    lindex [split $inst .] 0
}
