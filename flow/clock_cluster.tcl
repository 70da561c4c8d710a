# clock loads as points
# A load is a list {x y cap iterm}: its location in dbu, its pin capacitance in pF and the pin.
# Wire capacitance is counted on a rectilinear spanning tree over the pins and the driver,
# which lies above the Steiner length of the placer's estimate by at most a half.

proc pin_cap {iterm} {
    global pin_caps
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists pin_caps($key)]} {
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        if {$lib_pin eq ""} { error "no timing view of $key" }
        set pin_caps($key) [get_property $lib_pin capacitance]
    }
    return $pin_caps($key)
}

proc load_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y [pin_cap $iterm] $iterm
}

proc centre {loads} {
    set count [llength $loads]
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count}]
    list $x $y
}

# spanning tree length in um, by Prim's method
proc tree_length {points} {
    set count [llength $points]
    if {$count < 2} { return 0.0 }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set distance [lrepeat $count Inf]
    set done [lrepeat $count 0]
    set current 0
    lset done 0 1
    set total 0
    for {set step 1} {$step < $count} {incr step} {
        set cx [lindex $xs $current]
        set cy [lindex $ys $current]
        set best -1
        set best_distance Inf
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i]} continue
            set d [expr {min([lindex $distance $i], abs([lindex $xs $i] - $cx) + abs([lindex $ys $i] - $cy))}]
            lset distance $i $d
            if {$d < $best_distance} {
                set best_distance $d
                set best $i
            }
        }
        lset done $best 1
        set total [expr {$total + $best_distance}]
        set current $best
    }
    ord::dbu_to_microns $total
}

# pins and wire seen by a driver at the given point, or at the loads' centre
proc group_load {loads wire_cap {driver {}}} {
    if {$driver eq ""} { set driver [centre $loads] }
    set pins [tcl::mathop::+ 0.0 {*}[lmap load $loads {lindex $load 2}]]
    expr {$pins + $wire_cap * [tree_length [concat [list $driver] $loads]]}
}

# Halve along the wider side, so that the two parts' loads are in the given ratio. Large
# sets are cut by pin capacitance. Sets of up to 64 loads are cut where the loads, wire
# included, match the ratio, which gives far groups fewer loads when the driver stands at
# a fixed point.
proc bisect_loads {loads first second wire_cap driver} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
    set size [llength $sorted]
    if {$size <= 64} {
        set low 1
        set high [expr {$size - 1}]
        while {$low < $high} {
            set middle [expr {($low + $high) / 2}]
            set left [group_load [lrange $sorted 0 $middle-1] $wire_cap $driver]
            set right [group_load [lrange $sorted $middle end] $wire_cap $driver]
            if {$left * $second < $right * $first} {
                set low [expr {$middle + 1}]
            } else {
                set high $middle
            }
        }
        set cut $low
    } else {
        set total [tcl::mathop::+ 0.0 {*}[lmap load $sorted {lindex $load 2}]]
        set goal [expr {$total * $first / ($first + $second)}]
        set sum 0.0
        set cut 0
        foreach load $sorted {
            set sum [expr {$sum + [lindex $load 2]}]
            incr cut
            if {$sum >= $goal} break
        }
        set cut [expr {max(1, min($size - 1, $cut))}]
    }
    list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]
}

# groups whose loads stay within the limit, with at most the given number of pins each
# A set over the limit is cut in two, in the ratio of the groups that its load needs, and
# each part is treated alike, so that the groups come out between half the limit and the
# limit.
proc cluster_loads {loads limit wire_cap {driver {}} {most 1000000}} {
    set size [llength $loads]
    if {!$size} { return {} }
    set pins [tcl::mathop::+ 0.0 {*}[lmap load $loads {lindex $load 2}]]
    if {$size > 200 || $pins > $limit} {
        set load [expr {max($pins, $limit * 2)}]
    } else {
        set load [group_load $loads $wire_cap $driver]
    }
    if {($load <= $limit && $size <= $most) || $size == 1} { return [list $loads] }
    set count [expr {max(2, int(ceil($load / $limit)), int(ceil($size / double($most))))}]
    set first [expr {$count / 2}]
    lassign [bisect_loads $loads $first [expr {$count - $first}] $wire_cap $driver] left right
    concat [cluster_loads $left $limit $wire_cap $driver $most] [cluster_loads $right $limit $wire_cap $driver $most]
}

# nearest point outside every macro and its halo, inside the core
proc free_point {x y} {
    global macro_halo
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set halo [ord::microns_to_dbu [expr {$macro_halo + 2}]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $halo}]
        set y1 [expr {[$box yMin] - $halo}]
        set x2 [expr {[$box xMax] + $halo}]
        set y2 [expr {[$box yMax] + $halo}]
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
            [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
        set moves [lmap move $moves {
            lassign $move distance mx my
            if {$mx < [$core xMin] || $mx > [$core xMax] || $my < [$core yMin] || $my > [$core yMax]} continue
            set move
        }]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 10])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 3])}]
    list $x $y
}

# A clock gate whose flops exceed the load is cloned, and its flops are shared out by
# location. Returns the number of clones.
proc split_gate {gate limit most suffix} {
    global wire_cap
    set block [ord::get_db_block]
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} { return 0 }
    set sinks [lmap iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        load_point $iterm
    }]
    if {![llength $sinks]} { return 0 }
    set groups [cluster_loads $sinks $limit $wire_cap {} $most]
    lassign [centre [lindex $groups 0]] x y
    $gate setLocation $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name [$gate getName]${suffix}_$index
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]${suffix}_$index]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 3]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centre $group] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
    }
    return $index
}
