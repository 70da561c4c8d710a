# clock trunks
# Each domain's clock mux drives root buffers beside it. The roots drive the first wire to a
# hub near the middle of the domain's sinks, where trunk inverters drive the long wires out
# to the branch inverters. Each branch inverter drives a group of taps, and each tap a group
# of leaf gates, so that every sink lies below its mux through one root, two inverters, one
# tap and one leaf gate. The long wires are driven by clkinv_16, which takes about 0.45 ns
# where a clkbuf_16 takes 0.7 ns on the same 0.4 pF at the slow corner, and the many short
# ones by clkbuf_16, whose input is a fifth of the inverter's. Every group is cut to a load
# in pF at the slow corner, pins and wire, so that the stages of one level have like delays.

source flow/clock_cluster.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set wire_cap [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e6}]
set clock_inverter_cell sky130_fd_sc_hd__clkinv_16

# Nets of the clock network that synthesis made are signal nets to the parasitic estimate, which
# then takes their vertical runs on met2 at six times the resistance of met4. They are marked
# as clock nets from each clock port down to the register pins.
proc mark_clock_nets {net} {
    global marked
    if {$net eq "NULL" || [info exists marked($net)]} return
    set marked($net) 1
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [[[$iterm getInst] getMaster] getName]
        if {![regexp {__(clkbuf|clkinv|sdlclkp|mux2)_} $cell]} continue
        if {[[$iterm getMTerm] getName] ni {A A0 A1 CLK}} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { mark_clock_nets [$output getNet] }
        }
    }
}
foreach port {mclk aclk rclk sclk} {
    mark_clock_nets [[$block findBTerm $port] getNet]
}

# The select mux drives two or more roots, so it is taken to the next size. The larger
# cell can cover a tap, so it is released to the legalizer.
foreach controller {u_mclk_occ u_aclk_occ} {
    set mux [$block findInst $controller.u_select.u_mux]
    $mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
    $mux setPlacementStatus PLACED
}

# leaf gates that placement left over their load
# The gates are cut to leaf_load_limit at global placement, and the placement after it can
# take a flop far from its gate: u_rrb0.g2 then drove a flop 240 um away on 0.07 pF, with
# 0.197 ns of clock-pin slew at the typical corner (run clock-entry-6). Such a gate is cut
# again here.
set resplit 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {[string match u_?clk_occ.* [$inst getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks [lmap iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        load_point $iterm
    }]
    if {![llength $sinks]} continue
    set load [group_load $sinks $wire_cap [lrange [load_point [$inst findITerm GCLK]] 0 1]]
    if {$load <= 1.25 * $leaf_load_limit} continue
    incr resplit [split_gate $inst $leaf_load_limit $clock_gate_max_sinks _cut]
}
detailed_placement
puts "leaf gates cut again over their load: $resplit clones"

# one driver for each group, at the group's centre or at the given point
proc drive_groups {net groups prefix cell {at {}}} {
    global wire_cap
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set output_pin [expr {[string match *clkinv* $cell] ? "Y" : "X"}]
    set inputs {}
    set loads {}
    set index 0
    foreach group $groups {
        set name ${prefix}_[incr index]
        set driver [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$driver findITerm $output_pin] connect $output
        foreach load $group {
            set iterm [lindex $load 3]
            $iterm disconnect
            $iterm connect $output
        }
        set point [expr {$at eq "" ? [centre $group] : $at}]
        lappend loads [group_load $group $wire_cap $point]
        $driver setLocation {*}[free_point {*}$point]
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect $net
        lappend inputs [load_point [$driver findITerm A]]
    }
    puts [format "%-24s %4d x %s, load %.3f to %.3f pF" $prefix [llength $groups] [string range $cell 16 end] \
        [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
    return $inputs
}

# tap, branch and trunk loads, and the number of roots
set trunk_plan {
    mclk_core {0.15 0.30 0.35 5}
    aclk_core {0.15 0.30 0.45 1}
    rclk_core {0.15 0.30 0.45 1}
}

set trunk_nets {}
set tree_levels {}
dict for {root plan} $trunk_plan {
    lassign $plan tap_load branch_load trunk_load root_count
    set net [$block findNet $root]
    if {$net eq "NULL"} { error "no clock net $root" }
    set leaves [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        load_point $iterm
    }]
    set domain [string range $root 0 end-5]

    set taps [drive_groups $net [cluster_loads $leaves $tap_load $wire_cap] clock_${domain}_tap $clock_buffer_cell]
    set branches [drive_groups $net [cluster_loads $taps $branch_load $wire_cap] clock_${domain}_branch $clock_inverter_cell]

    # hub halfway from the middle of the branch inverters' extent to the mux
    # At the middle, the root wires ran 760 um south from the mclk pin and the trunks as far
    # again to the DFI pins, so those sinks were the latest by 0.1 ns (run tree-1).
    set xs [lmap load $branches {lindex $load 0}]
    set ys [lmap load $branches {lindex $load 1}]
    lassign [[[$net getFirstOutput] getInst] getLocation] mux_x mux_y
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set hub [free_point [expr {round(($middle_x + $mux_x) / 2.0)}] [expr {round(($middle_y + $mux_y) / 2.0)}]]
    set trunks [drive_groups $net [cluster_loads $branches $trunk_load $wire_cap $hub] clock_${domain}_trunk \
        $clock_inverter_cell $hub]

    # roots beside the mux, each with a share of the trunks from west to east
    set first_root [[$net getFirstOutput] getInst]
    set mux_net [[$first_root findITerm A] getNet]
    lassign [$first_root getLocation] x y
    set trunks [lsort -integer -index 0 $trunks]
    set count [llength $trunks]
    set root_nets [list $net]
    for {set index 1} {$index < $root_count} {incr index} {
        set name root_${root}_$index
        set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer_cell] $name]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $mux_net
        [$buffer findITerm X] connect $output
        foreach load [lrange $trunks [expr {$index * $count / $root_count}] [expr {($index + 1) * $count / $root_count - 1}]] {
            set iterm [lindex $load 3]
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation $x [expr {$y - $index * [ord::microns_to_dbu 2.72]}]
        $buffer setPlacementStatus PLACED
        lappend root_nets $output
    }
    foreach root_net $root_nets {
        set loads [lmap iterm [$root_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            load_point $iterm
        }]
        puts [format "%-24s load %.3f pF, hub at %.0f %.0f um" [[[$root_net getFirstOutput] getInst] getName] \
            [group_load $loads $wire_cap [lrange [load_point [$root_net getFirstOutput]] 0 1]] \
            [ord::dbu_to_microns [lindex $hub 0]] [ord::dbu_to_microns [lindex $hub 1]]]
    }
    lappend trunk_nets {*}[lmap root_net $root_nets {$root_net getName}] \
        {*}[lmap load $trunks {[[lindex $load 3] getInst] getName}]
}
