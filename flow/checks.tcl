# openroad -exit flow/checks.tcl, one mode a run
# environment: BUILD, PLATFORM, THREADS, STAGE, MODE

source flow/lib.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

read_timing [list $slow_corner]
read_db $build/$stage.odb
set block [ord::get_db_block]

# constraints
utl::redirectStringBegin
set stopped [catch {read_constraints $mode} message]
set read_log [utl::redirectStringEnd]
if {$stopped} { fail "$mode: constraints stop: $message" }
foreach line [split $read_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} { fail "$mode: $line" }
}

# Scan inputs and enables of flops are unconstrained until the chains are stitched, and are
# counted apart.
# Pins with several clocks are left to sign-off: check_setup counts them before case
# analysis, so every register behind a clock controller's mux would be listed.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
set unstitched 0
set heading ""
foreach line [split $setup_log "\n"] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
        set heading $line
        if {![string match "*unconstrained endpoints*" $line]} { fail "$mode: $line" }
        continue
    }
    set name [string trim $line]
    if {[string match "*unconstrained endpoints*" $heading]} {
        set pin [get_pins -quiet $name]
        if {[regexp {/SC[DE]$} $name] && [llength $pin] == 1 && [$pin net] eq "NULL"} {
            incr unstitched
            continue
        }
    }
    fail "$mode: $heading $name"
}
if {$unstitched} { puts "note: $unstitched scan pins are open until the chains are stitched" }

if {$mode eq "func"} {
    # macros inside the core, on the grid, apart from each other
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    if {![llength $macros]} { fail "no macro in the design" }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name leaves the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                fail "macro $name overlaps [$other getName]"
            }
        }
    }

    # supply pins on their nets
    lassign $supply_nets power ground
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? $power : $ground}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                if {[incr open] <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $want" }
            }
        }
    }
    if {$open > 10} { fail "[expr {$open - 10}] more supply pins off their nets" }
    foreach net $supply_nets {
        utl::redirectStringBegin
        set stopped [catch {check_power_grid -net $net} message]
        set grid_log [utl::redirectStringEnd]
        if {$stopped} { fail "$net grid: $message" }
        foreach line [split $grid_log "\n"] {
            if {[regexp {WARNING|ERROR} $line]} { fail "$net grid: $line" }
        }
    }
}

if {$failures} {
    puts "flow checks, $mode: $failures failures"
    exit 1
}
puts "flow checks, $mode: pass"
