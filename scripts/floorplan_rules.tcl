# openroad -exit scripts/floorplan_rules.tcl, from the project's root
# environment: BUILD, PLATFORM, THREADS, STAGE; RULES (default all) names rule groups;
# SCAN_CHAINS names the chain file that the chains are checked against (default the build's)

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
        lassign [dict get $box $wrapper] x1 y1 x2 y2 orient
        set edge [expr {min($x1, $y1, $die_width - $x2, $die_height - $y2)}]
        rule keepouts [expr {$edge >= $macro_edge_clearance - 0.5}] [format "%s %.1f um from the die edge" $wrapper $edge]
        # a flipped macro's top edge is its pin edge
        set wanted [expr {$orient eq "MX" ? $sram_pin_edge_offset : $sram_top_offset}]
        set offset [expr {fmod($y2 - $wanted, $sram_top_pitch)}]
        set offset [expr {min($offset, $sram_top_pitch - $offset)}]
        rule keepouts [expr {$offset < 0.01}] [format "%s top edge at %.2f um, on the %.1f um grid plus %.2f" $wrapper $y2 $sram_top_pitch $wanted]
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
    set routed 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { incr high }
        }
    }
    rule layers [expr {!$high}] "$high signal wire steps above $max_routing_layer in $routed routed nets"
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

# the driver of a net, looking through buffers and inverters, and with gates also through
# clock gates: {port NAME PARITY}, {pin ITERM PARITY}, or nothing for an open net
set buffer_cells {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set inverter_cells {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
proc driver_of {net {gates 0}} {
    global buffer_cells inverter_cells
    set parity 0
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $parity] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp $buffer_cells $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp $inverter_cells $cell]} {
            set parity [expr {!$parity}]
            set net [[$inst findITerm A] getNet]
        } elseif {$gates && [string match sky130_fd_sc_hd__sdlclkp_* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list pin $driver $parity]
        }
    }
    return {}
}

# on test_se itself, or on the scan-enable root's AND of test_se with test_mode
proc on_test_se {iterm} {
    set source [driver_of [$iterm getNet]]
    if {$source eq {port test_se 0}} { return 1 }
    if {[lindex $source 0] ne "pin" || [lindex $source 2] != 0} { return 0 }
    set inst [[lindex $source 1] getInst]
    if {[$inst getName] ne "scan_enable_qualify"} { return 0 }
    expr {[driver_of [[$inst findITerm A] getNet]] eq {port test_se 0} &&
          [driver_of [[$inst findITerm B] getNet]] eq {port test_mode 0}}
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
        # The clock tree sizes leaf gates down from the cell that placement used.
        if {[string match sky130_fd_sc_hd__sdlclkp_* $cell] && ![string match u_?clk_occ.* [$inst getName]]} {
            incr gates
            if {![on_test_se [$inst findITerm SCE]]} { incr loose }
            set sinks [llength [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set iterm
            }]]
            if {$sinks > $clock_gate_max_sinks} { incr wide }
        }
    }
    rule scan [expr {$scan > 0 && !$plain}] "$scan scan flops, $plain plain flops"
    rule scan [expr {$gates > 0 && !$loose}] "$loose of $gates leaf clock gates with the test enable off test_se"
    rule scan [expr {$gates > 0 && !$wide}] "$gates leaf clock gates, $wide above $clock_gate_max_sinks flops"
}

# chains: 16 of them from test_si to test_so, each inside one clock domain, every scan flop
# on test_se and on exactly one chain, and all as the chain file lists them
if {"chains" in $groups} {
    set chain_count 16
    set domain_muxes {
        u_mclk_occ.u_select.u_mux {mclk tree}
        u_mclk_occ.u_occ_select.u_mux {mclk controller}
        u_aclk_occ.u_select.u_mux {aclk tree}
        u_aclk_occ.u_occ_select.u_mux {aclk controller}
        u_rclk_mux.u_mux {rclk tree}
    }
    set first_stages {*_sync.first* *_reset.first*}

    # domain and role of a clock pin, from the clock mux that drives it
    proc domain_of {iterm} {
        global domain_muxes
        lassign [driver_of [$iterm getNet] 1] kind driver
        if {$kind ne "pin" || [[$driver getMTerm] getName] ne "X"} { return {none none} }
        set mux [[$driver getInst] getName]
        if {![dict exists $domain_muxes $mux]} { return {none none} }
        dict get $domain_muxes $mux
    }

    # Scan enables come from test_se, and for a controller's flops from its gated copy.
    set open 0
    set loose {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
        dict set flops [$inst getName] 0
        set enable [$inst findITerm SCE]
        if {[$enable getNet] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
            incr open
            continue
        }
        if {[on_test_se $enable]} continue
        lassign [driver_of [$enable getNet]] kind driver parity
        if {$kind eq "pin" && !$parity} {
            set gate [$driver getInst]
            if {[string match scan_enable_gate_* [$gate getName]] && [on_test_se [$gate findITerm A]] &&
                [lindex [domain_of [$inst findITerm CLK]] 1] eq "controller"} continue
        }
        lappend loose [$inst getName]
    }
    rule chains [expr {[dict size $flops] > 0 && !$open}] "$open of [dict size $flops] scan flops with an open scan enable or scan input"
    rule chains [expr {![llength $loose]}] "[llength $loose] scan flops with the scan enable off test_se"
    foreach name [lrange $loose 0 4] { puts "        $name" }

    # chain file
    set chain_file $build/scan_chains.tsv
    if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} { set chain_file $::env(SCAN_CHAINS) }
    set listed {}
    set listed_domains {}
    set unread {}
    if {[file exists $chain_file]} {
        set channel [open $chain_file]
        gets $channel
        while {[gets $channel line] >= 0} {
            set fields [split $line \t]
            lassign $fields index domain position name
            if {[llength $fields] != 4 || ![string is integer -strict $index] || $index < 0 || $index >= $chain_count} {
                lappend unread $line
                continue
            }
            dict lappend listed $index $name
            dict set listed_domains $index $domain
        }
        close $channel
    }
    rule chains [expr {[dict size $listed] == $chain_count && ![llength $unread]}] "[dict size $listed] chains listed in $chain_file, [llength $unread] lines unread"
    foreach line [lrange $unread 0 4] { puts "        $line" }

    # Each chain is traced back from its scan output, through the buffers and inverters that
    # repair put on the links, to its scan input. The output may be gated by test_mode.
    for {set index 0} {$index < $chain_count} {incr index} {
        set output [$block findBTerm "test_so\[$index\]"]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        set elements {}
        set latches {}
        set gated 0
        set fault ""
        while 1 {
            lassign [driver_of $net] kind driver parity
            if {$kind eq ""} {
                set fault "open link"
                break
            }
            if {$parity} {
                set fault "inverting link"
                break
            }
            if {$kind eq "port"} {
                if {$driver ne "test_si\[$index\]"} { set fault "starts at $driver" }
                break
            }
            set inst [$driver getInst]
            set cell [[$inst getMaster] getName]
            set name [$inst getName]
            set pin [[$driver getMTerm] getName]
            if {[string match sky130_fd_sc_hd__sdf* $cell] && $pin eq "Q" && [dict exists $flops $name]} {
                if {[dict get $flops $name]} {
                    set fault "$name on a chain before"
                    break
                }
                dict set flops $name 1
                lappend elements [list $name flop {*}[domain_of [$inst findITerm CLK]]]
                set net [[$inst findITerm SCD] getNet]
            } elseif {[string match sky130_fd_sc_hd__dlxtn_* $cell] && $pin eq "Q"} {
                if {[dict exists $latches $name]} {
                    set fault "$name twice"
                    break
                }
                dict set latches $name 1
                lappend elements [list $name lockup {*}[domain_of [$inst findITerm GATE_N]]]
                set net [[$inst findITerm D] getNet]
            } elseif {![llength $elements] && !$gated && [string match sky130_fd_sc_hd__and2_* $cell] &&
                      [driver_of [[$inst findITerm B] getNet]] eq {port test_mode 0}} {
                set gated 1
                set net [[$inst findITerm A] getNet]
            } else {
                set fault "passes $name ($cell/$pin)"
                break
            }
        }
        set elements [lreverse $elements]

        # one domain; a controller's flops first, then a lockup latch on its clock, then the tree
        set domains [lsort -unique [lmap element $elements {lindex $element 2}]]
        set codes {flop,controller c flop,tree t lockup,controller L}
        set shape ""
        foreach element $elements {
            lassign $element name kind domain role
            append shape [expr {[dict exists $codes $kind,$role] ? [dict get $codes $kind,$role] : "x"}]
        }
        set flop_count [llength [lsearch -all -index 1 $elements flop]]
        set latch_count [llength [lsearch -all -index 1 $elements lockup]]
        if {$fault eq "" && [llength $domains] != 1} { set fault "domains $domains" }
        if {$fault eq "" && ![regexp {^(c+L)?t+$} $shape]} { set fault "controller flops, lockup latches and tree flops out of order" }
        if {$fault eq ""} {
            set last [lindex $elements end 0]
            foreach pattern $first_stages {
                if {[string match $pattern $last]} { set fault "ends on the synchroniser first stage $last" }
            }
        }
        if {$fault eq "" && [dict exists $listed $index]} {
            if {[join $domains] ne [dict get $listed_domains $index]} {
                set fault "listed in the [dict get $listed_domains $index] domain"
            }
            set names [lmap element $elements {string map {\\ {}} [lindex $element 0]}]
            set file_names [dict get $listed $index]
            if {$fault eq "" && $names ne $file_names} {
                for {set at 0} {[lindex $names $at] eq [lindex $file_names $at]} {incr at} {}
                set fault "differs from the chain file at element $at, [lindex $names $at] against [lindex $file_names $at]"
            }
        }
        set text "chain $index: [join $domains], $flop_count flops"
        if {$latch_count} { append text " and $latch_count lockup latch" }
        if {$fault eq ""} {
            append text " from test_si\[$index\] to test_so\[$index\]"
            if {$gated} { append text ", gated by test_mode" }
        } else {
            append text " back from test_so\[$index\], $fault"
        }
        rule chains [expr {$fault eq "" && $flop_count > 0}] $text
    }
    set stray [dict keys [dict filter $flops value 0]]
    rule chains [expr {![llength $stray]}] "[llength $stray] scan flops on no chain"
    foreach name [lrange $stray 0 4] { puts "        $name" }
} else {
    puts "NOT RUN chains"
}

if {$failures} {
    puts "floorplan rules: $failures failures"
    exit 1
}
puts "floorplan rules: pass"
