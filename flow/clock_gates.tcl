# leaf clock cells
# Every flop and SRAM clock pin hangs from a leaf clock gate whose load, pins and wire,
# stays within leaf_load_limit and whose flops number at most clock_gate_max_sinks. The
# trunk is then built over the leaf gates alone.

source flow/clock_cluster.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set wire_cap [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e6}]

# Synthesis gives one gate to each enable, however wide. A wide gate is cloned here, and its
# flops are shared out by location.
set gates [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set inst
}]
set cloned 0
foreach gate $gates {
    incr cloned [split_gate $gate $leaf_load_limit $clock_gate_max_sinks {}]
}
puts "clock gates: [llength $gates] from synthesis, $cloned clones"

# the leaf gates are all of the strongest size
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
            lappend srams [load_point $iterm]
        } elseif {[string match sky130_fd_sc_hd__sdf* [$master getName]]} {
            lappend flops [load_point $iterm]
        }
    }
    set groups [cluster_loads $flops $leaf_load_limit $wire_cap {} $clock_gate_max_sinks]
    foreach sram $srams { lappend groups [list $sram] }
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
            set iterm [lindex $sink 3]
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

# a root buffer beside each domain's clock mux, which drives the trunk's first wire
set root_master [$db findMaster $clock_buffer_cell]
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
