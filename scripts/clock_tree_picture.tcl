# openroad -exit scripts/clock_tree_picture.tcl, from the project's root, then
# klayout -b -r scripts/clock_tree_picture.py -rd shapes=SHAPES -rd image=PNG
# environment: BUILD, STAGE (default cts), SHAPES (the text file for klayout)

set build $::env(BUILD)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set channel [open $::env(SHAPES) w]

proc box_line {kind box} {
    format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

puts $channel [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        puts $channel [box_line macro [$inst getBBox]]
    } elseif {[regexp {^(root_|clock_[a-z]+_(trunk|branch|tap)_)} $name -> prefix level]} {
        puts $channel [box_line [expr {$level eq "" ? "root" : $level}] [$inst getBBox]]
    } elseif {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
        puts $channel [box_line leaf [$inst getBBox]]
    }
}

# each tree net as lines from its driver to its loads, by the level of the driver
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {![regexp {^(root_|clock_[a-z]+_(trunk|branch|tap)_)} $name -> prefix level]} continue
    set level [expr {$level eq "" ? "root" : $level}]
    lassign [$driver getAvgXY] found x y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x2 y2
        puts $channel "wire_$level $x $y $x2 $y2"
    }
}
close $channel
