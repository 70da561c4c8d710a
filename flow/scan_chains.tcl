set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# clock muxes of each domain, with the controller's own mux where there is one
set scan_domains {
    mclk {tree u_mclk_occ.u_select.u_mux controller u_mclk_occ.u_occ_select.u_mux}
    aclk {tree u_aclk_occ.u_select.u_mux controller u_aclk_occ.u_occ_select.u_mux}
    rclk {tree u_rclk_mux.u_mux}
}

# A synchroniser's first stage may feed only its second stage in functional mode, and a
# scan output port is not held by the scan enable, so no chain ends on one.
set first_stages {*_sync.first* *_reset.first*}

# the cell that drives a flop's clock, through clock gates and buffers
proc clock_source {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdlclkp_* $cell]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $cell]} {
            set iterm [$inst findITerm A]
        } else {
            return [$inst getName]
        }
    }
}

# flops in bands of the given height, alternately eastward and westward
proc snake {flops band downward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {$downward} { set order [lreverse $order] }
    set path {}
    set eastward 1
    foreach row $order {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$eastward} { set sorted [lreverse $sorted] }
        lappend path {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $path
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# flops of each domain
set sources {}
dict for {domain muxes} $scan_domains {
    dict for {role mux} $muxes {
        if {[$block findInst $mux] eq "NULL"} { error "no clock mux $mux" }
        dict set sources $mux [list $domain $role]
    }
}
array set flops {}
set unknown {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { error "[$inst getName] is already on a chain" }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $sources $source]} {
        lappend unknown "[$inst getName] ($source)"
        continue
    }
    lappend flops([join [dict get $sources $source] ,]) [centre_of $inst]
}
if {[llength $unknown]} { error "scan flops outside every domain: [lrange $unknown 0 9]" }

# chains of each domain
# Chains go one at a time to the domain whose chains would otherwise be longest. A domain's
# chains are vertical strips of equal flop count, each walked down its west half and back
# up its east half in bands, so that both ends of a chain lie towards the north test pins.
set counts {}
set shares {}
dict for {domain muxes} $scan_domains {
    set count 0
    foreach role {tree controller} {
        if {[info exists flops($domain,$role)]} { incr count [llength $flops($domain,$role)] }
    }
    if {!$count} { error "no scan flop in the $domain domain" }
    dict set counts $domain $count
    dict set shares $domain 1
}
for {set given [dict size $shares]} {$given < $chain_count} {incr given} {
    set longest ""
    dict for {domain count} $counts {
        set length [expr {double($count) / [dict get $shares $domain]}]
        if {$longest eq "" || $length > $worst} {
            set longest $domain
            set worst $length
        }
    }
    dict incr shares $longest
}

set chain_band [ord::microns_to_dbu 40]
set chains {}
dict for {domain share} $shares {
    set tree [lsort -integer -index 0 $flops($domain,tree)]
    set total [llength $tree]
    set strips {}
    for {set index 0} {$index < $share} {incr index} {
        set strip [lrange $tree [expr {$index * $total / $share}] [expr {($index + 1) * $total / $share - 1}]]
        set half [expr {[llength $strip] / 2}]
        set path [snake [lrange $strip 0 $half-1] $chain_band 1]
        lappend path {*}[snake [lrange $strip $half end] $chain_band 0]
        lappend strips $path
    }

    # The controller's flops take sclk from its own mux, ahead of the domain's tree, so they
    # head the chain that starts nearest to them and pass on through a lockup latch.
    if {[info exists flops($domain,controller)]} {
        set own [snake $flops($domain,controller) $chain_band 1]
        set middle [lindex [lsort -integer -index 0 $own] [expr {[llength $own] / 2}]]
        set nearest 0
        for {set index 1} {$index < $share} {incr index} {
            if {[distance $middle [lindex $strips $index 0]] < [distance $middle [lindex $strips $nearest 0]]} {
                set nearest $index
            }
        }
        set mux [dict get $scan_domains $domain controller]
        lassign [lindex $own end] x y
        lset strips $nearest [concat $own [list [list $x $y lockup $mux]] [lindex $strips $nearest]]
    }

    foreach path $strips {
        set last [llength $path]
        while {[incr last -1] >= 0} {
            set inst [lindex $path $last 2]
            if {$inst eq "lockup"} continue
            set name [$inst getName]
            set first 0
            foreach pattern $first_stages {
                if {[string match $pattern $name]} { set first 1 }
            }
            if {!$first} break
        }
        if {$last < 0} { error "a $domain chain holds only synchroniser first stages" }
        set path [concat [lreplace $path $last $last] [list [lindex $path $last]]]
        lappend chains [list [lindex $path 0 0] $domain $path]
    }
}
set chains [lsort -integer -index 0 $chains]

# stitching
set scan_enable [$block findNet test_se]
if {$scan_enable eq "NULL"} { error "no test_se net" }
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set gate_master [$db findMaster sky130_fd_sc_hd__and2_2]
set test_mode [$block findNet test_mode]
if {$test_mode eq "NULL"} { error "no test_mode net" }
set table [open $build/scan_chains.tsv w]
puts $table "chain\tdomain\tposition\tinstance"
set index 0
set unread 0
set lengths {}
foreach chain $chains {
    lassign $chain x domain path
    set port [$block findBTerm "test_si\[$index\]"]
    if {$port eq "NULL"} { error "no port test_si\[$index\]" }
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "test_si\[$index\]"]
        $port connect $previous
    }

    set position 0
    foreach element $path {
        lassign $element x y inst mux
        if {$inst eq "lockup"} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$domain]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[[$block findInst $mux] findITerm X] getNet]
            set previous [odb::dbNet_create $block scan_lockup_${domain}_q]
            [$latch findITerm Q] connect $previous
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $table "$index\t$domain\tlockup\tscan_lockup_$domain"
            continue
        }
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_q_[incr unread]]
            $output connect $previous
        }
        puts $table "$index\t$domain\t$position\t[string map {\\ {}} [$inst getName]]"
        incr position
    }

    # The scan output's buffer was fed by the RTL's constant.
    set port [$block findBTerm "test_so\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on test_so\[$index\]" }
    set driver [[$port getNet] getFirstOutput]
    set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$buffer eq "NULL" || ![string match sky130_fd_sc_hd__buf_* [[$buffer getMaster] getName]]} {
        error "test_so\[$index\] is not driven by a buffer"
    }
    set constant [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    if {[[$constant getMaster] getName] ne $tie_cell} { error "test_so\[$index\] is already driven" }

    # The chain's last flops have no reset, so the output is gated by test_mode and stays
    # low, as in the RTL, outside test mode.
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    set gated [odb::dbNet_create $block scan_out_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $gated
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED

    lappend lengths $domain $position
    incr index
}
close $table
if {$index != $chain_count} { error "$index chains stitched, $chain_count expected" }

# controller scan enables
# After test_se rises, a controller's flops still run the switch to sclk on the functional
# clock, so their scan enable also waits for the controller's own select of sclk.
dict for {domain muxes} $scan_domains {
    if {![dict exists $muxes controller]} continue
    set select [[[$block findInst [dict get $muxes controller]] findITerm S] getNet]
    set gate [odb::dbInst_create $block $gate_master scan_enable_gate_$domain]
    set net [odb::dbNet_create $block scan_enable_$domain]
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect $select
    [$gate findITerm X] connect $net
    foreach flop $flops($domain,controller) {
        set iterm [[lindex $flop 2] findITerm SCE]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [lindex $flops($domain,controller) 0] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# scan enable tree
# Flops are gathered by location under leaf buffers, and those under fewer, stronger ones
# level by level, up to one root buffer on the port. Repair then sizes the tree, but it
# builds none itself, because test_se is held by case analysis in every mode.
proc split_by_location {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 $half-1] $limit] [split_by_location [lrange $sorted $half end] $limit]
}

set leaf_enable {sky130_fd_sc_hd__buf_8 24}
set upper_enable {sky130_fd_sc_hd__buf_16 6}
set loads [lmap iterm [$scan_enable getITerms] {
    lassign [centre_of [$iterm getInst]] x y
    list $x $y $iterm
}]
set level 0
set enable_buffers 0
while {[llength $loads] > 1} {
    incr level
    lassign [expr {$level == 1 ? $leaf_enable : $upper_enable}] cell limit
    set master [$db findMaster $cell]
    set drivers {}
    set group 0
    foreach points [split_by_location $loads $limit] {
        incr group
        set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$group]
        set net [odb::dbNet_create $block scan_enable_${level}_$group]
        foreach point $points {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list $x $y [$buffer findITerm A]]
        incr enable_buffers
    }
    set loads $drivers
}
# The root takes test_se through an AND with test_mode, so that test_se alone, in
# functional mode, shifts nothing: the flops then behave as the RTL's, which has no scan
# multiplexers (gate-level run signoff-3, test=modes, raised test_se before test_mode).
set qualify [odb::dbInst_create $block $gate_master scan_enable_qualify]
set qualified [odb::dbNet_create $block scan_enable_qualified]
[$qualify findITerm A] connect $scan_enable
[$qualify findITerm B] connect $test_mode
[$qualify findITerm X] connect $qualified
[lindex $loads 0 2] connect $qualified
lassign [lindex $loads 0] x y
$qualify setLocation $x $y
$qualify setPlacementStatus PLACED
puts "scan enable tree: $enable_buffers buffers in $level levels, qualified by test_mode"

set summary {}
foreach {domain length} $lengths { dict lappend summary $domain $length }
dict for {domain list} $summary {
    puts "scan chains, $domain: [llength $list] of [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list] flops"
}
