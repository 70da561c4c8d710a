# clock pin buffers
# Each clock pin meets its controller, latches and muxes through one clock buffer placed at
# the pin, so that the port sees a single small load and the pin net stays short.
# Sourced by flow/cts.tcl before the trunks are built.

source flow/clock_cluster.tcl
set pin_buffer_cell sky130_fd_sc_hd__clkbuf_16

proc buffer_pin {port cell} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {![llength $loads]} { error "clock pin $port drives nothing" }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${port}_pin_buffer]
    set output [odb::dbNet_create $block ${port}_pin_buffer]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output

    set box [$bterm getBBox]
    $buffer setLocation {*}[free_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $buffer setPlacementStatus PLACED
    return $buffer
}

foreach port {mclk aclk rclk sclk} {
    buffer_pin $port $pin_buffer_cell
}
detailed_placement
puts "clock pins buffered: mclk aclk rclk sclk"
