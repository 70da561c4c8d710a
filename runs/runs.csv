run,netlist,stage,mclk_wns_ns,aclk_wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,mclk_insertion_ns,mclk_skew_ns,aclk_insertion_ns,aclk_skew_ns,mclk_setup_worst_ns,aclk_setup_worst_ns,note
placement-1,rtl CHIEN_WIDTH 72,cts,0.000,0.000,0.000,,,,678538,49,6.61,1.58,4.27,0.37,,,stock tree over flops and gates; placed slack mclk +0.62 aclk +3.71
placement-2,rtl CHIEN_WIDTH 72,cts,0.000,0.000,0.000,,,,709537,49,4.86,0.74,3.58,0.50,,,leaf gates of 32 flops and 150 um; tree over leaf cells only; placed slack mclk +2.16 aclk +3.45
scan-1,rtl CHIEN_WIDTH 69,placed,0.000,0.000,0.000,,,,847271,51,,,,,,,16 chains stitched after global placement; test_se tree of 1365 buffers; placed slack mclk +0.99 aclk +3.79; scan-sim 15560 passed 0 failed
clock-tree-1,rtl CHIEN_WIDTH 69,cts,0.000,0.000,0.000,,,,723184,50,4.78,0.69,3.62,0.58,,,stock builder over leaf gates of 32 flops; typical clock-pin slew 0.40 ns; setup mclk +0.50 aclk +3.02
clock-tree-2,rtl CHIEN_WIDTH 69,cts,0.000,0.000,0.000,,,,723184,50,4.06,1.04,3.09,0.31,,,clkbuf_16 trunks from one hub; far trunk 0.94 ns on 0.41 pF; root net estimated as a signal net
clock-tree-3,rtl CHIEN_WIDTH 69,cts,,,,,,,723184,50,3.40,0.59,2.93,0.18,,,clkinv_16 trunks and branches; three roots; typical clock-pin slew 0.158 ns at 12 pins; slack not recorded
clock-tree-4,rtl CHIEN_WIDTH 69,cts,0.000,0.000,0.000,,,,723184,50,3.40,0.48,2.92,0.22,,,drivers sized to the latest sink; setup mclk +0.79 aclk +2.96
clock-tree-5,rtl CHIEN_WIDTH 69 chains stitched,cts,0.000,0.000,0.000,-0.045,,,847971,51,3.41,0.54,3.00,0.29,,,leaf gates of 0.038 pF; typical clock-pin slew 0.143 ns; setup mclk +0.09 aclk +2.84 after repair (mclk -0.28 before); hold at ff mclk -0.041 aclk -0.045
signoff-1,rtl CHIEN_WIDTH 69 chains stitched,routed,0.000,0.000,0.000,0.031,30,0,809336,51,3.507,0.618,3.004,0.296,,,whole sign-off before the ECO: setup met in all modes and corners; 566 slew and 26 load misses; clock insertion and skew from the clock report on extracted wires
signoff-3,rtl CHIEN_WIDTH 69 chains stitched,routed,0.000,0.000,0.000,,30,0,809336,51,3.507,0.618,3.004,0.296,,,routed database of signoff-1 streamed with fill on the kit layers; eco stage (signoff-2) left out after it opened 16 clock trunk nets
signoff-2,rtl CHIEN_WIDTH 69 chains stitched,eco,-0.047,0.000,-0.308,-0.168,30,,,,,,,,,,electrical ECO on signoff-1: slew misses 566 to 152 but 16 clock trunk nets open
eco-2,rtl CHIEN_WIDTH 69 chains stitched,eco,-0.445,0.000,,-0.065,,,,,,,,,,,ECO round on signoff-1 with the tree untouched and unchanged cells locked: slew misses 439 to 162 but the same 16 trunk nets open; func-only hold repair
signoff-5,rtl a52a10c,routed,0.000,0.000,0.000,-0.013,0,0,833023,51.6,3.478,0.849,2.922,0.292,,,repair at global routing: slew misses 27 (all on the sclk pin net); 23 checks pass; hold -0.013 at one shift endpoint (fast); clock figures from the project's report on extracted wires
signoff-4,rtl a52a10c,routed,0.000,0.000,0.000,-0.013,0,0,833023,51.6,3.478,0.849,2.922,0.292,,,make signoff from a clean checkout; same sign-off figures as signoff-5
clock-entry-1,rtl a52a10c,cts,,,,,,,,,3.585,,,,,,"pin buffers, sclk tree, controller chain ending in clkbuf_4; latest mclk sink at the balance step"
clock-entry-2,rtl a52a10c,cts,,,,,,,,,3.715,,,,,,trunk loads 0.12/0.22/0.30 pF and five roots: 32 trunk inverters load the roots to 0.43 pF
clock-entry-3,rtl a52a10c,cts,,,,,,,,,3.828,,,,,,"no tap level, branch load 0.30 pF: roots at 0.61 pF; stopped after the balance step"
clock-entry-4,rtl a52a10c,cts,,,,,,,,,3.772,,,,,,"no tap level, branch load 0.25 pF, four roots; stopped after the balance step"
clock-entry-5,rtl a52a10c,grt,0.000,0.000,0.000,0.104,0,,,52,3.882,0.573,,,0.098,,"delay cells at early leaves overshoot; global route of it: setup mclk -0.335 before repair, +0.098 after"
clock-entry-6,rtl a52a10c,cts,0.000,0.000,0.000,,,,,,3.606,0.283,3.002,0.214,0.162,2.892,"clkbuf_2 at early leaves, removed where it overshoots; 0.197 ns typical slew at u_rrb0.g2"
clock-entry-7,rtl a52a10c,cts,0.000,0.000,0.000,,,,,,3.670,0.283,3.002,0.214,0.185,2.892,leaf gates over their load cut again; typical clock-pin slew 0.142 ns; the tree of the closing run
eco-3,rtl a52a10c,eco,0.000,0.000,0.000,0.062,,0,,,3.479,0.852,,,0.316,3.788,"ECO round on signoff-4 routed database with trunk wires routed again from guides: no open net (19 trunk nets closed at 0.6 um); 2 resized, 1 hold buffer; 26.5 min at 4 threads"
signoff-6,rtl a52a10c,routed,0.000,0.000,0.000,0.053,0,0,844420,51.8,3.816,0.669,3.037,0.246,0.058,3.283,"make signoff from a fresh clone of c312162 beside the lock; SIGNOFF FAIL: clock-pin slew 176.6 ps at 56 pins under an open row, four stale pending rows; hold shift +0.060; no antenna, slew or load miss"
signoff-7,rtl a52a10c,eco,0.000,0.000,0.000,,0,,,,3.622,0.476,3.038,0.246,,,"signoff-6 resumed with the ECO round (run at 6 threads in a scratch folder): clock-pin slew 163.7 ps at 38 pins; the margin repair inserted a clkbuf_1 over its load (122 fF, 2.2 ns); sign-off stopped after 23 checks"
signoff-8,rtl a52a10c,eco,0.000,0.000,0.000,0.053,0,0,844464,51.8,3.623,0.477,3.037,0.246,0.044,3.283,"signoff-6 routed database through the ECO round of f8497e6 (scratch folder, 6 threads), then finish, GDS, sign-off and own checks: SIGNOFF OPEN, 28 passed, clock-pin slew 163.7 ps at 38 pins open; release 1.0 database"
eco-4,rtl a52a10c,eco,,,,,,,,,,,,,,,"ECO trial on signoff-6 routed database (scratch, 8 threads): clock-pin slew step at the typical corner grew 86 drivers, 0 pins over 0.140 ns before the route; an insertion step grew 511 more drivers and moved the latest mclk sink from 3.657 to 3.547 ns in the stage's terms only; stopped by ODB-0373 (antenna diode on a dont-touch clock net)"
eco-5,rtl a52a10c,eco,0.000,0.000,0.000,0.061,,0,,,3.624,0.478,3.032,0.233,,,"ECO of d6b9ba8 on signoff-6 routed database (scratch, 8 threads): 90 cells resized, 3 antenna nets closed with 9 diodes, no open net; clock-pin slew at typical 0.141 ns worst, 0 pins over 0.150 in func and shift (project's clock report); sign-off not run"
signoff-9,rtl a52a10c,eco,0.000,0.000,0.000,0.058,0,0,844576,51.9,3.560,0.448,3.142,0.247,0.175,2.623,"release run: make signoff from a fresh clone of d6b9ba8 beside the lock, build empty, 3 h 36 min; SIGNOFF PASS, 29 passed (30 with --release); own checks pass but clock-final (mclk insertion 3.560); clock-pin slew 141.5 ps; ECO grew 75 clock drivers, 14 diodes, no open net"
clock-entry-8,rtl a52a10c,cts,,,,,,,,,3.449,,,,,,"tree trials on signoff-9's placement, stopped before the balance: buf_16 at the clock pins and six mclk roots take the latest mclk sink from 3.536 to 3.449 ns; roots at the hub 3.586, eight roots 3.503"
signoff-10,rtl a52a10c,cts,,,,,,,,,3.537,,,,,,"release run of b46423a from a fresh clone, stopped at global routing: its placement left the latest mclk sink at 3.537 ns before the balance"
clock-entry-9,rtl a52a10c,cts,,,,,,,,,3.442,,,,,,"relief before the balance on signoff-10's placement: three drivers split, latest mclk sink 3.537 to 3.442 ns; on signoff-9's placement no split gained (3.450)"
eco-6,rtl a52a10c,eco,0.000,0.000,0.000,0.051,,,,,3.532,0.422,3.142,0.247,,,"ECO of 49c81ce on signoff-9's routed database (scratch, 4 threads): 117 balance buffers taken out above late mclk sinks, no open net, no antenna, 0 slew misses; step taken out again (shift hold not timed in the ECO)"
signoff-11,rtl a52a10c,route,,,,,,,,,3.557,,,,,,"release run of 49c81ce from a fresh clone, stopped during detailed routing: the relief split one trunk (3.560 to 3.533 ns) and the balance matched the tree to 3.557 ns at the tree stage"
clock-entry-10,rtl a52a10c,cts,,,,,,,,,3.458,,,,,,"mclk gate, select and roots at the hub, clones of split drivers in place: 3.410 on signoff-9's placement (no relief), 3.458 on signoff-11's and 3.414 on signoff-10's with relief"
signoff-12,rtl a52a10c,global,,,,,,,,,,,,,,,"release run of e3bb888 from a fresh clone, stopped during global placement: its controller latches would take their clock through the 660 um wire to the gate at the hub"
signoff-13,rtl a52a10c,cts,,,,,,,,,,,,,,,"release run of b5e6693 from a fresh clone (12 threads), stopped at the tree stage: check_placement failed on 8 cells moved to the hub and held FIRM off the site grid (DPL-0033)"
signoff-14,rtl a52a10c,routed,0.000,0.000,0.000,,0,,,,3.581,0.581,,,,,"release run of 2858043 from a fresh clone (12 threads): SIGNOFF FAIL on slew (12 pins of one antenna-loaded net at 1.022 ns, ss); mclk 3.581 ns routed after a tree balanced to 3.479; the flow was put back to d6b9ba8"
det-1,rtl a52a10c,synth,,,,,,,,,,,,,,,"two synthesis processes on the same inputs with the design written after each command: the first difference follows splitnets (wires added in pointer order); sort added after it (c070ca7), then both wrote the same synth.v"
build-1,rtl a52a10c,cts,0.000,0.000,0.000,,,,,,3.694,,3.034,,,,"two fresh clones of c070ca7, make cts THREADS=8 side by side: equal synth.v, floorplan, global, placed and cts databases; 59,788 cells at synthesis"
tree-1,rtl a52a10c,cts,,,,,,,,,3.694,,,,,,"latest mclk sink before the balance on build-1's placement, release 1.0's tree; p99 3.618; the 20 latest below one trunk 1264 um east of the hub"
tree-2,rtl a52a10c,cts,,,,,,,,,3.590,,,,,,"five mclk roots; p99 3.533"
tree-3,rtl a52a10c,cts,,,,,,,,,3.524,,,,,,"five roots and trunks cut at 0.35 pF; p99 3.480"
tree-4,rtl a52a10c,cts,,,,,,,,,3.661,,,,,,"tree-3 with branches at 0.25 pF; p99 3.571"
tree-5,rtl a52a10c,cts,,,,,,,,,3.507,,,,,,"seven roots, trunks at 0.35 pF; p99 3.462"
tree-6,rtl a52a10c,cts,,,,,,,,,3.612,,,,,,"six roots, trunks at 0.30 pF; p99 3.495"
tree-7,rtl a52a10c,cts,,,,,,,,,3.572,,,,,,"tree-3 with taps at 0.12 pF; p99 3.517"
tree-8,rtl a52a10c,cts,,,,,,,,,3.556,,,,,,"tree-3 with the hub 0.3 (3.566) and 0.5 (3.556) of the way to the mux; the write buffer in the south-west became the latest"
floorplan-1,rtl a52a10c,cts,0.000,0.000,0.000,,,,,,3.601,,2.965,,,,"mclk pin at the west end of the north gap, release 1.0's tree, make cts THREADS=8; p99 3.565"
tree-9,rtl a52a10c,cts,,,,,,,,,3.478,,2.900,,,,"floorplan-1's placement with five roots, trunks at 0.35 pF and the hub halfway to the mux; p99 3.437"
tree-10,rtl a52a10c,cts,,,,,,,,,3.663,,,,,,"south row centred on the die with tree-9's plan, make cts THREADS=8; one trunk of 2112 um to the write buffer"
tree-11,rtl a52a10c,cts,,,,,,,,,3.384,,2.900,,,,"tree-9 with the relief step (four splits): latest 3.478 to 3.384, p99 3.358; the balance matched 3.384"
tree-12,rtl a52a10c,cts,,,,,,,,,3.479,,2.982,,,,"tree-10 with the relief step (two splits); the balance matched 3.462"
signoff-15,rtl a52a10c,synth,,,,,,,,,,,,,,,"release run of c774138 from a fresh clone, stopped during synthesis: that commit carried the centred south row of trial tree-10 by mistake (put back in 28625ee)"
signoff-16,rtl a52a10c,global,,,,,,,,,,,,,,,"release run of 28625ee from a fresh clone, stopped during global placement: the review found that the floorplan still sized the outline from the netlist (2881.4 x 1819.7 um); outline fixed in e756a4f"
eco-7,rtl a52a10c,eco,,,,0.058,,,,,3.560,0.450,3.142,0.247,0.180,2.606,"ECO with one extraction per corner (kit rules max, nominal, min) and the skew-round undo, on signoff-9's routed database, 4 threads, clock-pin slew judged at 0.140 ns: 45 drivers grown, 9 diodes, 0 misses after; clock report 0.149 ns of clock-pin slew at typical. A first run of the same code stopped in the open-net check on a Tcl error (invalid command name getId]) that did not repeat"
eco-8,rtl a52a10c,eco,,,,,,,,,,,,,,,"the committed ECO (39d729b) on signoff-9's routed database, 3 threads: clock-pin slew judged at 0.131 ns on the nominal extraction, 243 drivers grown, 27 diodes, 0 slew and load misses after at each corner"
signoff-17,rtl a52a10c,eco,0.000,0.000,0.000,,0,,,,3.449,0.502,3.050,0.250,,,"release run of e756a4f from a fresh clone (8 threads): routed database equal to signoff-18's; the clock report on it before the ECO gave mclk 3.449/0.502 ns; its ECO (release 1.0's) stopped in detailed routing on DRT-1231, a pin of an untouched reset net without access point"
eco-9,rtl a52a10c,eco,,,,0.067,,,,,,,,,,,"ECO of 32083a3 on signoff-17's routed database, 4 threads: 5 slew and load misses at ss on the kit's maximum extraction before, 93 clock drivers grown at typical, route stopped on DRT-1231 and ran again with one net cleared, 8 diodes, open nets 0; one miss left at ss (scan_enable_buffer_5_4/A 1.04 ns)"
build-2,rtl a52a10c,cts,,,,,,,,,,,,,,,"second fresh clone of 39d729b, make cts THREADS=8: synth.v, placed and cts databases equal to signoff-18's"
build-3,rtl a52a10c,cts,,,,,,,,,,,,,,,"second fresh clone of 32083a3, make cts THREADS=8: synth.v and every database through the tree stage equal to signoff-18's"
signoff-18,rtl a52a10c,routed,0.000,0.000,0.000,0.066,0,0,847444,51.9,3.456,0.509,3.068,0.270,0.386,3.353,"release 1.1: make signoff THREADS=8 SIGNOFF_ARGS=--record from a fresh clone of 39d729b, ECO scripts brought to 37431a4 in the clone (make signoff run again from the ECO stage after the first ECO left scan_enable_buffer_5_4/A at 1.04 ns); SIGNOFF PASS 29, own checks 0 failed; tree stage 3.513 before relief, 3.408 after; 3.449 routed before the ECO"
build-4,rtl a52a10c,cts,,,,,,,,,,,,,,,"second fresh clone of 37431a4, make cts THREADS=8 then make checksums: synth.v and every database through the tree stage equal to signoff-18's"
eco1-1,rtl a52a10c + eco/eco1,eco,,,,,,,,,,,,,,,"ECO 1 on signoff-18's database: 118 cone cells, 155 dead diodes removed with their gates; repair_antennas crashed on 19 violations (diode name ANTENNA_4042 taken)"
eco1-2,rtl a52a10c + eco/eco1,eco,,,,,,,,,,,,,,,"stopped on Tcl error invalid command name ITerms] in a loop over every instance; not repeated in a rerun"
eco1-3,rtl a52a10c + eco/eco1,eco,,,,,,,,,,,,,,,"antennas 20, 1, 0 in two rounds; 22 clock trunk nets open after the route"
eco1-4,rtl a52a10c + eco/eco1,routed,,,,,,,,,,,,,,,"no open net; 50 slew and load misses on the new nets (2.13 ns at ss); sign-off equiv failed 50 of 15576 registers (one of 13 clock gate clones given the new enable)"
eco1-5,rtl a52a10c + eco/eco1,eco,,,,,,,,,,,,,,,"repair_design stopped on RSZ-3006 (buffer ahead of a dont_touch load)"
eco1-6,rtl a52a10c + eco/eco1,routed,,,,,,,,,,,,,,,"repair with 20% margins: 21 resized, 9 buffers; 4 slew misses on 2 new nets after the route (1.30 ns at ss)"
eco1-7,rtl a52a10c + eco/eco1,routed,0.000,0.000,0.000,0.066,0,9,847784,51.9,3.463,0.514,3.064,0.264,0.388,3.357,"repair with 50% margins: 67 resized, 13 buffers; no slew miss; sign-off 29 passed, DRC failed at the dead diodes' empty sites (nwell, hvtp); clock report 0.154 ns clock-pin slew at 2 pins (typical); own checks otherwise pass"
signoff-19,rtl a52a10c,routed,0.000,0.000,0.000,0.066,0,0,847444,51.9,3.456,0.509,3.068,0.270,0.386,3.353,"release 1.2 run, release 1.1's database: make signoff THREADS=8 SIGNOFF_ARGS=--record from a fresh clone of e25f6e3; every stage file equal to signoff-18's; SIGNOFF PASS 29, own checks 0 failed; GDS now without time stamps (59375b42...)"
signoff-19-eco1,rtl a52a10c + eco/eco1,routed,0.000,0.000,0.000,0.066,0,0,847784,51.9,3.463,0.514,3.064,0.264,0.388,3.357,"release 1.2: ECO 1 in the same make; 131 cells added, 18 removed, 433 nets rerouted; SIGNOFF PASS 30 with [frozen]; own checks: clock report fails on 0.154 ns clock-pin slew at 2 pins (typical), the rest pass; databases equal to trial eco1-7's and its fill"
rtl13-1,rtl 921ae58,route,0.000,0.000,0.000,,0,0,,,,,,,,,"make signoff THREADS=8 on a fresh clone of 921ae58 (release 1.2's error record in rtl/, none of release 1.3's mends), a trial of the flow on a new synthesis (59,927 cells): tree stage mclk latest sink 3.392 ns, global route overflow 0 with mclk +0.028 ns; detailed routing clean; stopped by hand in the ECO round once the mends were in"
rtl13-2,rtl 40375df,eco,0.000,0.000,0.000,0.076,0,0,,,3.551,0.643,3.007,0.295,0.445,3.086,"make gds THREADS=8 on a fresh clone of 40375df (the issue's four mends, before their review; 60,706 cells): tree stage latest sink 3.429 ns, routed 3.551 / 0.643 ns (clock report on iecc.odb, ss, func), over the 3.5 and 0.6 ns targets; superseded once the review found R1 and R2, and stopped by hand while streaming the GDS"
signoff-20,rtl 932ddcf,routed,0.000,0.000,0.000,0.047,0,0,849647,52.0,3.456,0.630,3.042,0.246,0.814,1.474,"release 1.3: make gds THREADS=8 on a fresh clone of 932ddcf (00:36 to 02:45), then make signoff THREADS=8 SIGNOFF_ARGS=--record on a fresh clone of 95052b4 on the same build (nothing rebuilt); SIGNOFF FAIL, 28 passed, rtl failed (2,849 registers of the request queue differ, not traced); own checks: clock report fails on mclk skew 0.630 ns (earliest sink u_clb1.u_sram/clk1), the other seven pass"
rtl4,rtl 7cf7643,synth,,,,,,,,,,,,,,,"sign-off --only rtl -D stage=synth on the synth.v of 3019c1a (register arrays mapped word by word before synth, FSM recoding on; 61,763 cells): FAIL in 378 s, 19 of 15,864 registers of reset_control differ, state[2] and state[3] of the recoded link state without a partner"
rtl5,rtl 7cf7643,synth,,,,,,,,,,,,,,,"the same on the synth.v of a75f1b2 (synth -nofsm; 61,772 cells): FAIL in 360 s, the nine locator bits of the Berlekamp-Massey unit differ through u_decoder.u_berlekamp_massey.first[47], a constant-1 flop without reset that synthesis removed"
rtl6,rtl 7cf7643,synth,,,,,,,,,,,,,,,"the same synth.v with first[47] listed under [[retimed]]: PASS, 7 of 7 items in 502 s, 21 of 47,896 points resting on 64 random runs of 20,000 cycles"
eco-10,rtl 932ddcf,eco,,,,,,,,,,,,,,,"ECO round of 3019c1a on signoff-20's routed database, 4 threads: step 3 padded u_clb0.u_sram/clk1, u_clb1.u_sram/clk1 and one write-buffer flop ahead of the incremental route, whose nets had no guides; the open-net check stopped the stage on the two SRAM pads' nets"
eco-11,rtl 932ddcf,eco,0.000,0.000,0.000,,,,,,3.456,0.569,3.042,0.247,0.815,1.474,"the same with the pads inside the incremental route: open nets 0, clock report on eco.odb (ss, func) mclk 3.456 / 0.569 ns, the earliest sink now u_clb1.read_pending behind a shared leaf gate (2.887 ns)"
eco-12,rtl 932ddcf,eco,,,,,,,,,,,,,,,"pads on every clock net whose loads are all early: a net with two early sinks was padded twice, since the first pad made a new net; stopped by hand"
eco-13,rtl 932ddcf,eco,0.000,0.000,0.000,,,,,,3.456,0.481,3.041,0.246,0.815,1.474,"80343dc's ECO round on signoff-20's routed database: four nets padded (two SRAM read clocks, a two-flop leaf and one flop), open nets 0, 0 slew and load misses; clock report ss func mclk 3.456 / 0.481 ns, clock-pin slew at tt 0.145 ns"
rel14-1,rtl 7cf7643,grt,-0.152,0.000,-1.526,,13,,,,,,,,,,"make gds THREADS=8 on a fresh clone of a75f1b2: tree stage latest mclk sink 3.407 ns, global route kept 13 overflows at two read-data pins of u_rrb1 after 50 extra iterations, and repair_design, rerouting through the overflow after each move, ran 45 minutes without ending; stopped. On the same hold database, adjustments of 0.30 on met2 and 0.05 on met3 and met4 routed with no overflow after 23 iterations"
signoff-21,rtl 80343dc,routed,0.000,0.000,0.000,0.046,0,0,853391,52.0,3.459,0.482,2.997,0.330,0.120,3.449,"release 1.4: make gds THREADS=8 on a fresh clone of a75f1b2 brought forward to 80343dc before the stages those commits change (06:05 to 09:12; make started again at 07:15 from the hold stage after rel14-1), then make signoff THREADS=8 SIGNOFF_ARGS=--record on a fresh clone of 5d5fa39 on the same build (nothing rebuilt); SIGNOFF PASS, 29 passed, rtl proves all but 24 of 47,910 points; ECO padded four clock-gate nets of u_rrb0; own checks 8 of 8 pass (clock report mclk 3.459 / 0.482 ns)"
antenna-base,rtl e236b76,routed,,,,,0,,,,,,,,,,"make gds THREADS=8 on a fresh clone of e236b76 (release 1.4's records), 16:58 to 18:44: iecc.gds 5a25821d..., release 1.4's checksum. GDS antenna check (scripts/gds_antenna.py): 20 nets, 19 on met3 and 1 on met4, worst net10377 at u_dfi_port.dfi_wrdata[60] D 9412.3 against 4512.7. check_antennas on a database read from its DEF with the diode's true pin: 41 nets, and sign-off --only antenna on that database fails on the same 41 (the 20, and 21 SRAM input nets at the LEF's nominal 0.06 um2 of gate)"
signoff-22,rtl 7b669dc,routed,0.000,0.000,0.000,0.045,0,0,856700,52.1,3.510,0.544,3.004,0.329,0.130,3.439,"release 1.5: make gds THREADS=8 on a fresh clone of 7b669dc (17:18 to 19:09), then make signoff THREADS=8 SIGNOFF_ARGS=--record on the same clone brought forward to 229e9cd (nothing rebuilt); SIGNOFF PASS, 29 passed, rtl proves all but 24 of 47,910 points; 5,223 antenna diodes against 3,902; GDS antenna check clean on li1 and met1 to met5; own checks 8 of 9 pass, the clock report fails on mclk insertion 3.510 ns over 3.5 at ss in func and capture"
eco-14,rtl 7b669dc,eco,0.000,0.000,0.000,0.097,,,,,3.459,0.494,3.004,0.329,0.148,3.412,"167503d's ECO round (same code, shorter comments) on signoff-22's routed database, 8 threads: each clock growth judged on its own; 6 skew-round growths and 5 pad growths undone, g4523_1 among them for want of room in its row; 3 nets padded; open nets 0, 0 slew and load misses; clock report ss func and capture mclk 3.459 / 0.494 ns (release 1.5: 3.510 / 0.544), clock-pin slew at tt 0.142 ns"
signoff-23,rtl 422c2ee,routed,0.000,0.000,0.000,0.045,0,0,856665,52.1,3.459,0.494,3.004,0.329,0.148,3.439,"release 1.6: make route THREADS=8 on a fresh clone of 4741cd7 (22:19 to 00:26; final.odb release 1.5's), then make signoff THREADS=8 SIGNOFF_ARGS=--record on the same clone brought forward to 422c2ee (00:27 to 02:20; the ECO round and later stages rebuilt, eco.odb run eco-14's); SIGNOFF PASS, 29 passed, rtl proves all but 24 of 47,910 points; ECO round grew 87 clock drivers and padded 3 nets; GDS antenna check clean on li1 and met1 to met5; own checks 9 of 9 pass (clock report mclk 3.459 / 0.494 ns)"
