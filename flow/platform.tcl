# tclsh flow/platform.tcl OUTDIR

set out [lindex $argv 0]
set cell_lef $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}
file mkdir $out

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro $macros {
    # The LEF has no antenna values, so nets into the macro escape the antenna check.
    # Give every input pin the gate area of a small cell input so that repair sees them.
    set lef [slurp $sram_dir/lef/$macro.lef]
    set count [regsub -all {(\n\s*PIN [^\n]+\n\s*DIRECTION INPUT ;\n)} $lef "\\1      ANTENNAGATEAREA 0.06 ;\n" lef]
    if {$count < 10} { error "$macro.lef: only $count input pins found" }
    spill $out/$macro.lef $lef
    puts "$macro.lef: ANTENNAGATEAREA on $count input pins"

    # The address and mask buses carry a 0.04 ns slew limit that no driver meets at the
    # slow corner, which stops repair_design. The SDC sets a realistic limit on those pins.
    set lib [slurp $sram_dir/lib/${macro}_TT_1p8V_25C.lib]
    set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $lib "" lib]
    if {$count != 3} { error "${macro}_TT_1p8V_25C.lib: expected 3 pin slew limits, found $count" }
    spill $out/${macro}_TT_1p8V_25C.lib $lib
    puts "${macro}_TT_1p8V_25C.lib: $count pin slew limits removed"
}

# The cells' LEF gives the antenna diode's pin a gate area as large as its diffusion. A diode
# has no gate, so check_antennas and repair_antennas added that area to every gate that a
# diode protects: each diode seemed to divide a net's side-area ratio, where on the wafer it
# only raises the net's limit (on the metals from 400 to 2774 with the first diode of a
# piece without other diffusion, and by 174 with each further one). The copy drops the
# gate area of every antenna cell's pin, and gives any other signal input without one the
# 0.06 of the SRAMs' pins.
set lines {}
set dropped 0
set added 0
set antenna_cell 0
set pin ""
foreach line [split [slurp $cell_lef] "\n"] {
    if {[regexp {^MACRO \S+} $line]} {
        set antenna_cell 0
    } elseif {[regexp {^\s*CLASS CORE ANTENNACELL} $line]} {
        set antenna_cell 1
    } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        set pin_at [llength $lines]
        set input 0
        set supply 0
        set gate 0
    } elseif {$pin ne ""} {
        if {[regexp {^\s*DIRECTION INPUT} $line]} { set input 1 }
        if {[regexp {^\s*USE (POWER|GROUND)} $line]} { set supply 1 }
        if {[regexp {^\s*ANTENNAGATEAREA} $line]} {
            if {$antenna_cell} {
                incr dropped
                continue
            }
            set gate 1
        }
        if {[regexp "^\\s*END [string map {[ \\[ ] \\]} $pin]\$" $line]} {
            if {!$antenna_cell && $input && !$supply && !$gate} {
                set lines [linsert $lines [expr {$pin_at + 1}] "    ANTENNAGATEAREA 0.06 ;"]
                incr added
            }
            set pin ""
        }
    }
    lappend lines $line
}
if {$dropped < 1} { error "$cell_lef: no antenna cell pin with a gate area found" }
spill $out/sky130_fd_sc_hd.lef [join $lines "\n"]
puts "sky130_fd_sc_hd.lef: gate area dropped from $dropped antenna cell pins, 0.06 given to $added input pins"
