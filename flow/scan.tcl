# scan flops
# Every flip-flop becomes the scan twin of the same drive. The stock scan_replace picks
# the two-output sdfrbp for a reset flop, so the swap is done here. Scan enable and scan
# input stay open until the chains are stitched by location: test_se with its 14,000 loads
# unbuffered makes each parasitic reduction of the placer's timing repair take minutes.

set twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp}
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} $cell -> kind drive]} continue
    if {![dict exists $twins $kind]} { error "[$inst getName]: $cell has no scan twin" }
    set master [$db findMaster sky130_fd_sc_hd__[dict get $twins $kind]_$drive]
    if {$master eq "NULL"} { error "no scan twin for $cell" }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    incr swapped
}
puts "scan flops: $swapped"
if {!$swapped} { error "no flip-flop found for scan" }
global_connect
