# relief of the latest sinks
# The trunk plan cuts every level to a load, so the latest sink hangs from whichever trunk or
# branch the placement left heaviest or longest. Before the balance step, the driver on the
# latest sink's path whose delay most exceeds the median of its level is split in two, its
# loads halved by location. A split that does not bring the latest sink forward is undone.
# Only the nets of a split are estimated again, so a full estimate follows the step: without
# it the balance read 3.479 ns where a full estimate gave 3.407 ns (run clock-entry-11).

set relief_goal 3.30
set relief_rounds 40

proc driver_delay {inst clock} {
    set input [sta::find_pin [$inst getName]/A]
    set output [sta::find_pin [[$inst getFirstOutput] getName]]
    set from [clock_arrival $input $clock {rise fall}]
    set to [clock_arrival $output $clock {rise fall}]
    if {$from eq "" || $to eq ""} { return "" }
    expr {$to - $from}
}

proc latest_sink {pins clock} {
    set latest 0.0
    set latest_pin ""
    foreach pin $pins {
        set time [clock_arrival $pin $clock {rise fall}]
        if {$time ne "" && $time > $latest} {
            set latest $time
            set latest_pin $pin
        }
    }
    list $latest_pin $latest
}

proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

proc output_loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        load_point $iterm
    }
}

# a second driver beside the given one, with half of its loads; returns the clone
proc split_driver {inst} {
    global wire_cap
    set block [ord::get_db_block]
    set output [[$inst getFirstOutput] getNet]
    set loads [output_loads $output]
    if {[llength $loads] < 2} { return "" }
    lassign [bisect_loads $loads 1 1 $wire_cap {}] first second

    set name [$inst getName]_split
    for {set count 1} {[$block findInst $name] ne "NULL"} {incr count} { set name [$inst getName]_split$count }
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    if {[$output getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule [$output getNonDefaultRule] }
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone getFirstOutput] connect $net
    foreach load $second {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $net
    }

    # The clone stands beside the driver. Moved to the middle of their halves, split branches
    # lengthened the trunk's wire and were slower on every trial (run clock-entry-10).
    lassign [$inst getLocation] x y
    $clone setLocation {*}[free_point $x [expr {$y + [ord::microns_to_dbu 2.72]}]]
    $clone setPlacementStatus PLACED
    estimate_nets [list [[$inst findITerm A] getNet] $output $net]
    return $clone
}

proc join_driver {inst clone location} {
    set output [[$inst getFirstOutput] getNet]
    set net [[$clone getFirstOutput] getNet]
    set input [[$inst findITerm A] getNet]
    foreach load [output_loads $net] {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $output
    }
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $net
    $inst setLocation {*}$location
    estimate_nets [list $input $output]
}

foreach clock {mclk aclk} {
    if {$clock ni [lmap item [all_clocks] {get_name $item}]} continue
    set pins [lsort -unique [concat [all_registers -clock $clock -edge_triggered -clock_pins] \
        [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]]]
    set pins [lmap pin $pins {
        if {[string match u_?clk_occ.* [get_full_name $pin]]} continue
        set pin
    }]
    lassign [latest_sink $pins $clock] pin latest
    set start $latest
    set tried {}
    set splits 0
    for {set round 0} {$round < $relief_rounds && $latest > $relief_goal} {incr round} {
        # medians of each level's driver delays
        set delays {}
        foreach inst [$block getInsts] {
            if {![regexp "^clock_${clock}_(trunk|branch|tap)_" [$inst getName] -> level]} continue
            set delay [driver_delay $inst $clock]
            if {$delay ne ""} { dict lappend delays $level $delay }
        }
        set medians {}
        dict for {level values} $delays {
            dict set medians $level [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
        }

        # the driver on the latest path furthest over its median
        set chosen ""
        set excess 0.0
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set inst [[$net getFirstOutput] getInst]
            if {[regexp "^clock_${clock}_(trunk|branch|tap)_" [$inst getName] -> level] && ![dict exists $tried [$inst getName]]} {
                set delay [driver_delay $inst $clock]
                if {$delay ne "" && [dict exists $medians $level] && $delay - [dict get $medians $level] > $excess} {
                    set excess [expr {$delay - [dict get $medians $level]}]
                    set chosen $inst
                }
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} { set input [$inst findITerm CLK] }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        if {$chosen eq ""} break

        set location [$chosen getLocation]
        set clone [split_driver $chosen]
        dict set tried [$chosen getName] 1
        if {$clone eq ""} continue
        lassign [latest_sink $pins $clock] next_pin next
        if {$next > $latest - 0.002} {
            join_driver $chosen $clone $location
            puts [format "%s relief %d: splitting %s gains nothing (%.3f ns), undone" $clock $round [$chosen getName] $next]
            continue
        }
        puts [format "%s relief %d: %s split, latest sink %.3f to %.3f ns" $clock $round [$chosen getName] $latest $next]
        set latest $next
        set pin $next_pin
        incr splits
    }
    puts [format "%s: %d drivers split, latest sink %.3f to %.3f ns" $clock $splits $start $latest]
}
estimate_parasitics -placement
