# tclsh flow/platform.tcl OUTDIR

set out [lindex $argv 0]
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
