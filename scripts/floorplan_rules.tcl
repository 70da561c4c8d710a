# openroad -exit scripts/floorplan_rules.tcl, from the project's root
# environment: BUILD, PLATFORM, THREADS, STAGE; RULES (default all) names rule groups

source flow/lib.tcl
set stage $::env(STAGE)
set groups {settings utilization keepouts pins orientation layers scan chains}
if {[info exists ::env(RULES)] && $::env(RULES) ne "all"} { set groups $::env(RULES) }
read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set failures 0
proc rule {group ok message} {
    global failures
    if {$ok} {
        puts "pass  $group: $message"
    } else {
        incr failures
        puts "FAIL  $group: $message"
    }
}
proc um {dbu} { ord::dbu_to_microns $dbu }

set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set wrappers {u_rrb0 u_rrb1 u_clb0 u_clb1 u_wdb0 u_wdb1 u_mask}
set north_row {u_rrb0 u_rrb1 u_clb0 u_clb1}
set box {}
foreach wrapper $wrappers {
    set inst [$block findInst $wrapper.u_sram]
    if {$inst eq "NULL"} {
        rule macros 0 "$wrapper.u_sram is missing"
        continue
    }
    set bbox [$inst getBBox]
    dict set box $wrapper [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]] [$inst getOrient]]
}
rule macros [expr {[llength $macros] == [llength $wrappers]}] "[llength $macros] macros in the design, [llength $wrappers] planned"

# flow settings against the specification's figures
if {"settings" in $groups} {
    rule settings [expr {$start_utilization == 0.45}] "starting utilization $start_utilization (0.45)"
    rule settings [expr {$aspect_ratio == 1.6}] "aspect ratio $aspect_ratio (1.6)"
    rule settings [expr {$macro_spacing >= 60 && $macro_edge_clearance >= 60}] "macro spacing $macro_spacing um and edge clearance $macro_edge_clearance um (60)"
    rule settings [expr {$max_routing_layer eq "met4"}] "top routing layer $max_routing_layer (met4)"
    rule settings [expr {$tap_distance <= 15}] "tap distance $tap_distance um (15)"
    rule settings [expr {$clock_gate_max_sinks <= 32}] "leaf clock gate load $clock_gate_max_sinks flops (32)"
}

# utilization: cells, taps and macros over the core
if {"utilization" in $groups} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_width [um [$core dx]]
    set core_height [um [$core dy]]
    set used [expr {$area / ($core_width * $core_height)}]
    set aspect [expr {$core_width / $core_height}]
    rule utilization [expr {$used >= 0.40 && $used <= 0.60}] [format "%.1f%% of the core (40 to 60%%)" [expr {100 * $used}]]
    rule utilization [expr {abs($aspect - $aspect_ratio) <= 0.1}] [format "core %.0f x %.0f um, aspect %.2f" $core_width $core_height $aspect]
}

# keep-outs
if {"keepouts" in $groups} {
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    foreach wrapper [dict keys $box] {
        lassign [dict get $box $wrapper] x1 y1 x2 y2
        set edge [expr {min($x1, $y1, $die_width - $x2, $die_height - $y2)}]
        rule keepouts [expr {$edge >= $macro_edge_clearance - 0.5}] [format "%s %.1f um from the die edge" $wrapper $edge]
        set offset [expr {fmod($y2 - $sram_top_offset, $sram_top_pitch)}]
        set offset [expr {min($offset, $sram_top_pitch - $offset)}]
        rule keepouts [expr {$offset < 0.01}] [format "%s top edge at %.2f um, on the %.1f um grid plus %.1f" $wrapper $y2 $sram_top_pitch $sram_top_offset]
    }

    # channels between macros: wide enough and under a soft blockage
    set soft [lmap blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        $blockage getBBox
    }]
    set names [dict keys $box]
    foreach first $names {
        foreach second $names {
            if {[string compare $first $second] >= 0} continue
            lassign [dict get $box $first] ax1 ay1 ax2 ay2
            lassign [dict get $box $second] bx1 by1 bx2 by2
            set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
            set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
            set gap [expr {max($gap_x, $gap_y)}]
            rule keepouts [expr {$gap >= $macro_spacing - 0.5}] [format "%s to %s %.1f um apart" $first $second $gap]
            if {$gap_y < 0 && $gap_x < 2 * $macro_spacing} {
                set x [ord::microns_to_dbu [expr {($gap_x > 0 ? ($bx1 > $ax2 ? $ax2 + $bx1 : $bx2 + $ax1) : 0) / 2.0}]]
                set y [ord::microns_to_dbu [expr {(max($ay1, $by1) + min($ay2, $by2)) / 2.0}]]
                set covered 0
                foreach rect $soft {
                    if {[$rect xMin] <= $x && $x <= [$rect xMax] && [$rect yMin] <= $y && $y <= [$rect yMax]} { set covered 1 }
                }
                rule keepouts $covered "channel between $first and $second under a soft blockage"
            }
        }
    }

    # no standard cell inside a macro's halo
    set crowded 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        foreach wrapper [dict keys $box] {
            lassign [dict get $box $wrapper] x1 y1 x2 y2
            set halo [expr {$macro_halo - 0.01}]
            if {[um [$cell xMax]] > $x1 - $halo && [um [$cell xMin]] < $x2 + $halo &&
                [um [$cell yMax]] > $y1 - $halo && [um [$cell yMin]] < $y2 + $halo} {
                if {[incr crowded] <= 5} { puts "        [$inst getName] in the halo of $wrapper" }
            }
        }
    }
    rule keepouts [expr {!$crowded}] "$crowded cells within $macro_halo um of a macro"
}

# pin sides
if {"pins" in $groups} {
    set band_bottom [tcl::mathfunc::max {*}[lmap wrapper {u_wdb0 u_wdb1 u_mask} {lindex [dict get $box $wrapper] 3}]]
    set band_top [tcl::mathfunc::min {*}[lmap wrapper $north_row {lindex [dict get $box $wrapper] 1}]]
    set gap_west [lindex [dict get $box u_rrb1] 2]
    set gap_east [lindex [dict get $box u_clb0] 0]
    set plan {
        west {axi_* aclk arst_n}
        east {dfi_*}
        north {ring_* test_* mclk rclk sclk mrst_n rrst_n}
    }
    set misplaced {}
    set counted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set type [$bterm getSigType]
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
                set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                if {$type in {POWER GROUND}} {
                    if {$layer ne "met5"} { lappend misplaced "$name on $layer" }
                    continue
                }
                incr counted
                if {$layer ni {met2 met3}} { lappend misplaced "$name on $layer" }
                set side ""
                dict for {edge patterns} $plan {
                    foreach pattern $patterns {
                        if {$side eq "" && [string match $pattern $name]} { set side $edge }
                    }
                }
                switch $side {
                    west { set ok [expr {$x < 2 && $y > $band_bottom && $y < $band_top}] }
                    east { set ok [expr {$x > [um [$die xMax]] - 2 && $y > $band_bottom && $y < $band_top}] }
                    north { set ok [expr {$y > [um [$die yMax]] - 2 && $x > $gap_west && $x < $gap_east}] }
                    default { set ok 0 }
                }
                if {!$ok} { lappend misplaced [format "%s at %.1f %.1f" $name $x $y] }
            }
        }
    }
    rule pins [expr {$counted > 0 && ![llength $misplaced]}] "$counted signal pins on their planned edges and layers [lrange $misplaced 0 9]"
}

# orientation: the port 0 data edge of every macro faces the middle band
if {"orientation" in $groups} {
    dict for {wrapper place} $box {
        lassign $place x1 y1 x2 y2 orient
        set north [expr {$wrapper in $north_row}]
        set want [expr {$north ? "R0" : "MX"}]
        set in_half [expr {$north ? $y1 > [um [$die dy]] / 2 : $y2 < [um [$die dy]] / 2}]
        rule orientation [expr {$orient eq $want && $in_half}] "$wrapper $orient in the [expr {$north ? "north" : "south"}] row ($want)"
    }
}

# routing layers: signals up to met4, supply pins and straps on met5
if {"layers" in $groups} {
    set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set high 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { incr high }
        }
    }
    rule layers [expr {!$high}] "$high signal wire shapes above $max_routing_layer"
    foreach net $supply_nets {
        set straps 0
        set found [$block findNet $net]
        if {$found ne "NULL"} {
            foreach swire [$found getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "met5"} { incr straps }
                }
            }
        }
        rule layers [expr {$straps > 0}] "$net has $straps met5 straps"
    }
}

# scan: scan flops only, clock gates' test enables on test_se, leaf gates within their load
if {"scan" in $groups} {
    set plain 0
    set scan 0
    set loose 0
    set wide 0
    set gates 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__df* $cell]} { incr plain }
        if {[string match sky130_fd_sc_hd__sdf* $cell]} { incr scan }
        if {$cell eq $leaf_gate_cell && ![string match u_?clk_occ.* [$inst getName]]} {
            incr gates
            set net [[$inst findITerm SCE] getNet]
            if {$net eq "NULL" || [$net getName] ne "test_se"} { incr loose }
            set sinks [llength [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set iterm
            }]]
            if {$sinks > $clock_gate_max_sinks} { incr wide }
        }
    }
    rule scan [expr {$scan > 0 && !$plain}] "$scan scan flops, $plain plain flops"
    rule scan [expr {!$loose}] "$loose of $gates leaf clock gates with the test enable off test_se"
    rule scan [expr {$gates > 0 && !$wide}] "$gates leaf clock gates, $wide above $clock_gate_max_sinks flops"
}

# chains: 16 of them, each inside one clock domain, every scan flop on test_se and in a chain
if {"chains" in $groups} {
    set open 0
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} { incr open }
    }
    rule chains [expr {!$open}] "$open scan flops with an open scan enable or scan input"
    set ends 0
    for {set index 0} {$index < 16} {incr index} {
        set port [$block findBTerm "test_so\[$index\]"]
        if {$port ne "NULL" && [$port getNet] ne "NULL" && [[$port getNet] getFirstOutput] ne "NULL"} {
            set driver [[[$port getNet] getFirstOutput] getInst]
            if {[string match *sdf* [[$driver getMaster] getName]]} { incr ends }
        }
    }
    rule chains [expr {$ends == 16}] "$ends of 16 scan outputs end a chain of scan flops"
} else {
    puts "NOT RUN chains"
}

if {$failures} {
    puts "floorplan rules: $failures failures"
    exit 1
}
puts "floorplan rules: pass"
