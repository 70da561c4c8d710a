# procs of the functional ECO
# The ECO round of release 1.1 (flow/eco.tcl) keeps its own copies of these, since that
# script stays as it was built for the release.

# The router can stop on a pin of a net that the change did not touch (DRT-1231, a pin
# without access point; run signoff-17). The nets of such pins lose their wires and the
# route runs again.
proc route_eco {} {
    global build
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set log $build/reports/eco_route.log
        utl::redirectFileBegin $log
        set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]
        utl::redirectFileEnd
        set channel [open $log]
        set text [read $channel]
        close $channel
        puts -nonewline $text
        if {!$failed} return
        if {![string match *DRT-1231* $message]} { error $message }
        set cleared 0
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $pin, which the database does not hold" }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            incr cleared
        }
        if {!$cleared} { error "DRT-1231 without a pin in the router's log" }
        puts "route attempt $attempt stopped on DRT-1231: $cleared nets lose their wires and are routed again"
    }
    error "detailed route stopped on DRT-1231 in every attempt"
}

# nets whose wire, vias and pins do not form one piece
# Neither the router nor design_is_routed reports a net whose wire misses a pin.
proc root_of {name index} {
    upvar $name parent
    while {[lindex $parent $index] != $index} {
        lset parent $index [lindex $parent [lindex $parent $index]]
        set index [lindex $parent $index]
    }
    return $index
}

proc join_pieces {name first second} {
    upvar $name parent
    lset parent [root_of parent $first] [root_of parent $second]
}

proc open_nets {} {
    set block [ord::get_db_block]
    set path [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    set open_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets [$net getName] }
            continue
        }

        # rectangles {layer xmin ymin xmax ymax}; the boxes of one via or one pin share an owner
        set rects {}
        set owners {}
        set count 0
        set walk [odb::new_dbWirePathItr]
        $walk begin $wire
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $piece]} {
                set shape [$piece cget -shape]
                incr count
                if {![$shape isVia]} {
                    lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    lappend owners wire$count
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                set dx [expr {[$shape xMin] - [$box xMin]}]
                set dy [expr {[$shape yMin] - [$box yMin]}]
                foreach cut [$via getBoxes] {
                    lappend rects [list [[$cut getTechLayer] getName] [expr {[$cut xMin] + $dx}] [expr {[$cut yMin] + $dy}] \
                        [expr {[$cut xMax] + $dx}] [expr {[$cut yMax] + $dy}]]
                    lappend owners via$count
                }
            }
        }
        odb::delete_dbWirePathItr $walk
        foreach iterm [$net getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                lappend owners pin[$iterm getId]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    lappend owners port[$bterm getId]
                }
            }
        }

        set size [llength $rects]
        set parent {}
        for {set index 0} {$index < $size} {incr index} { lappend parent $index }
        set first {}
        foreach owner $owners index [lsearch -all $owners *] {
            if {[string match wire* $owner]} continue
            if {[dict exists $first $owner]} {
                join_pieces parent $index [dict get $first $owner]
            } else {
                dict set first $owner $index
            }
        }
        set order [lmap item [lsort -integer -index 1 [lmap rect $rects index [lsearch -all $rects *] {list $index [lindex $rect 1]}]] {lindex $item 0}]
        for {set a 0} {$a < $size} {incr a} {
            set this [lindex $order $a]
            lassign [lindex $rects $this] layer x0 y0 x1 y1
            for {set b [expr {$a + 1}]} {$b < $size} {incr b} {
                set that [lindex $order $b]
                lassign [lindex $rects $that] other u0 v0 u1 v1
                if {$u0 > $x1} break
                if {$other ne $layer || $v0 > $y1 || $v1 < $y0} continue
                join_pieces parent $this $that
            }
        }
        set roots {}
        dict for {owner index} $first {
            if {[string match via* $owner]} continue
            dict set roots [root_of parent $index] 1
        }
        if {[dict size $roots] > 1} { lappend open_nets [$net getName] }
    }
    return $open_nets
}
