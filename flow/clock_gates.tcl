# leaf clock cells
# Every flop and SRAM clock pin hangs from a leaf clock gate that drives at most
# clock_gate_max_sinks pins within clock_leaf_span. The tree is then built over the leaf
# gates alone, so that the builder neither splits SRAMs and gates from plain flops nor
# pads one side with delay buffers.

# Synthesis gives one gate to each enable, however wide. A wide gate is cloned here, and its
# flops are shared out by location.

proc sink_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y $iterm
}

# halve along the wider side until every group fits in count and in span
proc split_sinks {sinks limit} {
    global clock_leaf_span
    if {![llength $sinks]} { return {} }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [ord::microns_to_dbu $clock_leaf_span]
    if {[llength $sinks] <= $limit && $spread_x + $spread_y <= $span} { return [list $sinks] }
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $sinks]
    set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
    set half [expr {$groups > 1 ? ($groups / 2) * $limit : [llength $sinks] / 2}]
    if {$half >= [llength $sinks]} { set half [expr {[llength $sinks] / 2}] }
    concat [split_sinks [lrange $sorted 0 $half-1] $limit] [split_sinks [lrange $sorted $half end] $limit]
}

proc centre {group} {
    set count [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $count}]
    list $x $y
}

set block [ord::get_db_block]
set db [ord::get_db]
set gates [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set inst
}]
set cloned 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        sink_xy $iterm
    }]
    set groups [split_sinks $sinks $clock_gate_max_sinks]
    if {[llength $groups] < 2} continue

    lassign [centre [lindex $groups 0]] x y
    $gate setLocation $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name [$gate getName]_$index
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_$index]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centre $group] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr cloned
    }
}
puts "clock gates: [llength $gates] from synthesis, $cloned clones"

# the leaf gates drive up to a full group of flops
set strong_gate [$db findMaster $leaf_gate_cell]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} { $inst swapMaster $strong_gate }
}

# leaf cells for the flops and SRAM pins on each domain's root net
# These are clock gates with the enable tied high, so that a plain flop sees the same leaf
# delay as a gated one: a clock buffer of like drive is about 0.2 ns faster at the slow
# corner, which would go straight into the skew.
set leaf_master [$db findMaster $leaf_gate_cell]
set scan_enable [$block findNet test_se]
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] leaf_enable_tie]
set enable [odb::dbNet_create $block leaf_enable]
[$tie findITerm HI] connect $enable
set added 0
foreach driver $clock_roots {
    set root [[$block findITerm $driver] getNet]
    if {$root eq "NULL"} { error "no clock net at $driver" }
    set flops {}
    set srams {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend srams [sink_xy $iterm]
        } elseif {[string match sky130_fd_sc_hd__sdf* [$master getName]]} {
            lappend flops [sink_xy $iterm]
        }
    }
    set groups [concat [split_sinks $flops $clock_gate_max_sinks] [lmap sram $srams {list $sram}]]
    foreach group $groups {
        set name leaf_[incr added]_[$root getName]
        set leaf [odb::dbInst_create $block $leaf_master $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$leaf findITerm CLK] connect $root
        [$leaf findITerm GATE] connect $enable
        [$leaf findITerm SCE] connect $scan_enable
        [$leaf findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centre $group] x y
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
    }
}
lassign [centre [lmap inst [$block getInsts] {
    if {![string match leaf_* [$inst getName]]} continue
    concat [$inst getLocation] $inst
}]] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
puts "leaf clock cells with the enable tied high: $added"

# a root buffer beside each domain's clock mux, which would drive the trunk's long first wire
set root_master [$db findMaster $cts_root_buffer]
foreach driver $clock_roots {
    set pin [$block findITerm $driver]
    set root [$pin getNet]
    set buffer [odb::dbInst_create $block $root_master root_[$root getName]]
    set net [odb::dbNet_create $block [$root getName]_mux]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $root
    lassign [[$pin getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
