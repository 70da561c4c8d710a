# pin plan
# AXI in the middle of the west edge, DFI in the middle of the east edge, both clear of the
# macro rows; ring, test, clock and reset pins on the north edge inside the gap of the north
# row, where the mclk clock controller sits; aclk among the AXI pins.

proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name] || $name in $names} continue
            set name
        }]]
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

# ports in order, evenly between two points of an edge, each on a routing track
proc spread_pins {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    if {$edge in {west east}} {
        set layer met3
        set pitch 0.68
        set size {1.0 0.3}
        set x [expr {$edge eq "west" ? 0 : [ord::dbu_to_microns [$die xMax]]}]
    } else {
        set layer met2
        set pitch 0.46
        set size {0.28 1.0}
        set y [expr {$edge eq "south" ? 0 : [ord::dbu_to_microns [$die yMax]]}]
    }
    if {abs($step) < $pitch} { error "$count pins do not fit on the $edge edge between $from and $to um" }
    set at $from
    foreach name $names {
        set track [expr {round(($at - $pitch / 2) / $pitch) * $pitch + $pitch / 2}]
        if {$edge in {west east}} {
            place_pin -pin_name $name -layer $layer -location [list $x $track] -pin_size $size -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $track $y] -pin_size $size -force_to_die_boundary
        }
        set at [expr {$at + $step}]
    }
}

# west, north to south: write address, write data, response, clock, read address, read data
set margin 20
set west [ports_like {axi_aw* axi_w* axi_b* aclk arst_n axi_ar* axi_r*}]
spread_pins $west west [expr {$band_top - $margin}] [expr {$band_bottom + $margin}]

# east, north to south: read data towards the check-line buffer, commands, then write data
set east [ports_like {dfi_rddata_valid dfi_rddata[[]* dfi_rddata_en dfi_cs_n dfi_ras_n dfi_cas_n dfi_we_n \
    dfi_cke dfi_bank* dfi_address* dfi_wrdata_en dfi_wrdata_mask* dfi_wrdata[[]*}]
spread_pins $east east [expr {$band_top - $margin}] [expr {$band_bottom + $margin}]

# north, west to east: mclk at the end nearest the middle of its sinks, then ring, clocks,
# resets and test
set north [ports_like {mclk mrst_n ring_* rclk rrst_n sclk test_*}]
spread_pins $north north [expr {$gap_west + $margin}] [expr {$gap_east - $margin}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "ports left out of the pin plan: $unplaced" }
