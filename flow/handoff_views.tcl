# abstract, netlists and scan chains of the routed block, into BUILD/handoff
source flow/lib.tcl
set handoff $build/handoff
file mkdir $handoff
open_stage iecc [list $slow_corner] func
set block [ord::get_db_block]

# abstract
# Obstructions cover the occupied area on met1 to met4 only. The met5 straps are the
# supply pins, and the parent may route met5 between them.
set raw $build/handoff_work/iecc_abstract.lef
file mkdir [file dirname $raw]
write_abstract_lef -bloat_occupied_layers $raw
set obstruction_layers {met1 met2 met3 met4}
set input [open $raw]
set output [open $handoff/iecc.lef w]
set in_obstruction 0
set keep 1
while {[gets $input line] >= 0} {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;} $words -> layer]} {
        set keep [expr {$layer in $obstruction_layers}]
        if {!$keep} continue
    } elseif {$in_obstruction && $words eq "END"} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && !$keep} {
        continue
    }
    puts $output $line
}
close $input
close $output

# netlists
# Fill, decap, tap and antenna diode cells carry no logic and stay in the physical
# netlist only, which also has the supply connections.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} { dict set physical_cells [$master getName] 1 }
}
set physical_cells [lsort [dict keys $physical_cells]]
puts "physical-only cells: $physical_cells"
write_verilog -remove_cells $physical_cells $handoff/iecc.v
write_verilog -include_pwr_gnd $handoff/iecc_physical.v

# scan chains
# Each chain is followed from its scan input port through buffers and hold delay cells to
# the next flop's SCD, a lockup latch's D or the output gate in front of test_so. The
# domain is the functional-mode clock at the flops, where every chain has one clock.
set pass_through {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_[0-9]+$}

proc scan_successor {net} {
    global pass_through
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set name [$inst getName]
            if {$pin eq "SCD" && [string match sky130_fd_sc_hd__sdf* $cell]} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [string match scan_lockup_* $name]} {
                lappend found [list lockup $inst]
            } elseif {$pin eq "A" && [string match scan_out_gate_* $name]} {
                lappend found [list out $inst]
            } elseif {[regexp $pass_through $cell]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan path from net [$net getName] reaches [llength $found] scan elements"
    }
    return [lindex $found 0]
}

proc plain {name} { string map {\\ {}} $name }

proc clock_of {inst pin} {
    set clocks [get_property [get_pins [plain [$inst getName]]/$pin] clocks]
    if {[llength $clocks] != 1} { error "[plain [$inst getName]]/$pin has [llength $clocks] clocks in func mode" }
    get_name [lindex $clocks 0]
}

proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

set chains {}
for {set index 0} {[set port [$block findBTerm "test_si\[$index\]"]] ne "NULL"} {incr index} {
    set net [$port getNet]
    set cells {}
    set lockups {}
    set domains {}
    set visited {}
    while 1 {
        lassign [scan_successor $net] kind inst
        if {$kind eq "out"} break
        if {[dict exists $visited $inst]} { error "chain $index loops at [$inst getName]" }
        dict set visited $inst 1
        if {$kind eq "lockup"} {
            lappend lockups [list [plain [$inst getName]] [llength $cells]]
            dict set domains [clock_of $inst GATE_N] 1
        } else {
            lappend cells [plain [$inst getName]]
            dict set domains [clock_of $inst CLK] 1
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} { error "chain $index ends open at [$inst getName]" }
    }

    # the output gate drives test_so through a buffer
    set net [[$inst findITerm X] getNet]
    set scan_out ""
    for {set depth 0} {$depth < 8} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set scan_out [[lindex $ports 0] getName]
            break
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks [$iterm getInst] }
        }
        if {[llength $sinks] != 1 || ![regexp $pass_through [[[lindex $sinks 0] getMaster] getName]]} break
        set net [[[lindex $sinks 0] findITerm X] getNet]
    }
    if {$scan_out eq ""} { error "chain $index: [$inst getName] reaches no port through buffers" }
    if {[dict size $domains] != 1} { error "chain $index has clocks [dict keys $domains]" }
    lappend chains [list $index [dict keys $domains] [$port getName] $scan_out $cells $lockups]
}
if {![llength $chains]} { error "no test_si port" }

set channel [open $handoff/iecc_scan.json w]
puts $channel "\{\n  \"design\": \"iecc\",\n  \"chains\": \["
set last [lindex $chains end 0]
foreach chain $chains {
    lassign $chain index domain scan_in scan_out cells lockups
    puts $channel "    \{\"chain\": $index, \"domain\": [json_string $domain], \"scan_in\": [json_string $scan_in],\
        \"scan_out\": [json_string $scan_out], \"length\": [llength $cells],"
    set latches [lmap lockup $lockups {
        lassign $lockup name before
        format {{"instance": %s, "between": [%d, %d]}} [json_string $name] [expr {$before - 1}] $before
    }]
    puts $channel "     \"lockup\": \[[join $latches {, }]\],"
    puts $channel "     \"cells\": \[\n      [join [lmap cell $cells {json_string $cell}] ",\n      "]\n     \]\}[expr {$index == $last ? {} : {,}}]"
    puts "chain $index: $domain, $scan_in to $scan_out, [llength $cells] flops, [llength $lockups] lockup latches"
}
puts $channel "  \]\n\}"
close $channel
