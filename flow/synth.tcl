# yosys -c flow/synth.tcl, from the project's root
# environment: BUILD, PLATFORM (run-time SRAM views), SOURCES, PARAMS (NAME=VALUE ...), CLOCK_PS

yosys -import
source flow/config.tcl

set top iecc
set build $env(BUILD)
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__${slow_corner}.lib
set sram_libs [lmap macro $srams {string cat $env(PLATFORM)/${macro}_TT_1p8V_25C.lib}]
file mkdir $build

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib {*}$sram_libs

# rtl
# read_slang ignores a -G that names no parameter, so each one is looked up in the top first.
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach param $env(PARAMS) {
    set name [lindex [split $param =] 0]
    set declared 0
    foreach source $env(SOURCES) {
        set channel [open $source]
        set text [read $channel]
        close $channel
        if {[regexp "module\\s+$top\\s*#\\s*\\(\[^;\]*parameter\[^;=\]*\\m$name\\M" $text]} { set declared 1 }
    }
    if {!$declared} { error "$name is not a parameter of $top" }
    lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$env(SOURCES)
hierarchy -check -top $top

# register arrays as flip-flops, word by word
# The arrays are mapped before synth, whose memory_share widens a two-word array into one
# word of twice the width and names the second word's flops after the first
# (capture_beat[0][2] for capture_beat[1][0]). Mapped here, every flop keeps the word and
# bit of the RTL, which the rtl check of sign-off pairs by name.
yosys proc
memory_collect
memory_map
opt_clean

# coarse synthesis with every unit kept apart
# Units are mapped one by one, so equal registers of different units are never merged
# into one flop that serves the whole die.
# State machines keep the coding of the RTL: a recoded reset_control state (one-hot
# state[3:0] for the two-bit link state) left sign-off's rtl check without a partner for
# it, and with it 19 registers whose next states it could not prove.
synth -top $top -nofsm -run :fine
keep_hierarchy
synth -top $top -nofsm -flatten -run coarse:fine -noabc
synth -top $top -nofsm -run fine:check -noabc -extra-map $env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# clock gates from enables
# The test enable is tied low here and joined to test_se once the units are flattened.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops

# flip-flops keep their register names
# splitnets adds the new wires in the order of their pointers, which differs from process
# to process; sort puts every module's wires and cells in name order, so that the numbering
# below and the netlist written at the end are the same in every run.
splitnets
sort
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

# mapping
# The flow's area script maps for delay with buffering and sizing. No adder map is used:
# its full adders form ripple chains that are slow at the slow corner.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
abc -script $env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_lib {*}$dont_use_args \
    -constr $build/abc.constr -D $env(CLOCK_PS)
opt_clean -purge

proc selected {pattern} {
    lsearch -all -inline -not [split [tee -q -s result.string select -list $pattern] "\n"] {}
}

# inserted gates before their names are lost
setattr -set inserted_gate 1 {*/c:$auto$clockgate*}
set inserted [llength [selected */a:inserted_gate]]
if {!$inserted} { error "clockgate inserted no clock gate" }

# unit names on every cell and net, then one flat module
sort
yosys rename -enumerate -pattern g% */c:\$*
yosys rename -enumerate -pattern n% */w:\$*
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# inserted gates pass the clock in scan shift
set joined 0
foreach gate [selected $top/a:inserted_gate] {
    yosys connect -port [lindex [split $gate /] 1] SCE test_se
    incr joined
}
log "clock gates: $inserted inserted, $joined joined to test_se after unused ones were removed"
if {!$joined} { error "no inserted clock gate is left" }

splitnets
sort
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $buffer_cell A X

tee -o $build/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib [concat $slow_lib $sram_libs] { lappend stat_args -liberty $lib }
tee -o $build/synth_stat.txt stat {*}$stat_args
sort
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
