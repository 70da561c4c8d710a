Latest mclk sinks and the tree plan (runs tree-1 to tree-12, floorplan-1)
=========================================================================

Release 1.0 missed the mclk insertion target by 0.06 ns, and the specification
put the farthest sink at ``u_wdb0``'s clock pins in the south-west corner. These
runs measured where the latest sinks really are, on the repeatable placement of
run build-1 (commit c070ca7, ``make cts THREADS=8``), and then changed the tree
plan and the pin plan from what the table showed. Every figure is the late
arrival of the clock's rising edge at the slow corner on placement parasitics,
taken by ``flow/clock_sinks.tcl`` before the balance step, which then slows every
earlier sink to the latest.

Where the latest sinks were
---------------------------

Run tree-1 is build-1's placement with release 1.0's tree (three roots, trunks
cut at 0.45 pF, the hub in the middle of the branch inverters' extent, at 1516,
1141 um). Of 11,797 mclk sinks the median arrived at 3.389 ns, the 99th
percentile at 3.618 ns and the latest at 3.694 ns. The 20 latest:

===================================  ================  ========  =======  ===========  ===========  ====  =====
sink (clock pin)                     unit              cell      arrival  x, y (um)    tree length  tap   leaf
===================================  ================  ========  =======  ===========  ===========  ====  =====
dec_in_data[2]                       u_request_queue   sdfxtp_4  3.694    2505, 1280   2237         219   402
dec_in_data[0]                       u_request_queue   sdfxtp_4  3.694    2514, 1277   2230         219   402
dec_in_data[4]                       u_request_queue   sdfxtp_4  3.694    2520, 1274   2227         219   402
dec_in_data[3]                       u_request_queue   sdfxtp_4  3.694    2533, 1272   2230         219   402
captured_rddata[0]                   u_dfi_port        sdfxtp_4  3.694    2514, 1304   2242         219   402
captured_rddata[3]                   u_dfi_port        sdfxtp_1  3.694    2533, 1293   2225         219   402
captured_rddata[7]                   u_dfi_port        sdfxtp_2  3.677    2826, 1272   2473         219   410
captured_rddata[6]                   u_dfi_port        sdfxtp_2  3.677    2816, 1277   2477         219   410
captured_rddata[1]                   u_dfi_port        sdfxtp_2  3.677    2843, 1299   2461         219   410
captured_rddata[5]                   u_dfi_port        sdfxtp_2  3.677    2845, 1277   2452         219   410
captured_rddata[2]                   u_dfi_port        sdfxtp_2  3.677    2844, 1293   2457         219   410
captured_rddata[4]                   u_dfi_port        sdfxtp_2  3.677    2839, 1285   2451         219   410
dec_in_data[22]                      u_request_queue   sdfxtp_4  3.674    2792, 1212   2492         216   393
captured_rddata[21]                  u_dfi_port        sdfxtp_1  3.674    2845, 1212   2488         216   393
dec_in_data[24]                      u_request_queue   sdfxtp_4  3.674    2804, 1198   2488         216   393
dec_in_data[29]                      u_request_queue   sdfxtp_2  3.674    2819, 1212   2465         216   393
captured_rddata[20]                  u_dfi_port        sdfxtp_1  3.667    2746, 1214   2435         216   391
dec_in_data[20]                      u_request_queue   sdfxtp_4  3.667    2746, 1220   2434         216   391
captured_rddata[22]                  u_dfi_port        sdfxtp_1  3.667    2792, 1206   2435         216   391
dec_in_data[19]                      u_request_queue   sdfxtp_4  3.667    2774, 1225   2413         216   391
===================================  ================  ========  =======  ===========  ===========  ====  =====

The tree length is the sum of the Manhattan distances from each driver's output
pin to the next stage's input. Tap and leaf give the numbers of
``clock_mclk_tap_N`` and ``leaf_N_mclk_core``. All 20 share the stages above the
tap:

=========================  =========  ==============  ==========  ==========
stage                      cell       cell delay      wire delay  wire
=========================  =========  ==============  ==========  ==========
pin to the pin buffer      (port)     0.000           0.059       32 um
mclk_pin_buffer            clkbuf_16  0.265           0.001       15 um
u_mclk_occ.u_gate.u_icg    sdlclkp_4  0.317           0.000       6 um
u_mclk_occ.u_select.u_mux  mux2_8     0.340           0.001       14 um
root_mclk_core_2           clkbuf_16  0.598           0.044       757 um
clock_mclk_trunk_11        clkinv_16  0.576           0.064       1264 um
clock_mclk_branch_30       clkinv_16  0.470           0.008       64 um
clock_mclk_tap_219 (216)   clkbuf_16  0.487           0.004       59 um
leaf gate                  sdlclkp_4  0.443 to 0.461  0.001       7 to 32 um
=========================  =========  ==============  ==========  ==========

By unit, the latest sinks were in the DFI port and the request queue's decoder
inputs beside the DFI pins (3.694 ns), then the error log, register bank,
decoder, ``u_clb1`` and sequencer (3.62 to 3.63 ns). The SRAM clock pins arrived
between 3.05 and 3.62 ns. ``u_wdb0``'s clock pins arrived at 3.447 and 3.435 ns,
0.25 ns ahead of the latest, and the 34 flip-flops of the write buffer beside its
write port at up to 3.522 ns.

So the latest sink was set neither by the distance to the farthest macro nor by
the number of stages, which is the same for every sink. It was set by the load on
two stages: ``root_mclk_core_2`` drove five trunks over 757 um of wire (0.598 ns,
against 0.562 ns for the root with four), and ``clock_mclk_trunk_11`` drove three
branches 1264 um east of the hub (0.576 ns, where the 13 trunks took 0.384 to
0.576 ns). The trunk's delay follows its load, and the plan let a trunk reach
0.45 pF, wire included.

Trials
------

Each trial built the tree stage again on one placement, so that the plan alone
changed. Runs tree-1 to tree-8 used build-1's placement, floorplan-1, tree-9
and tree-11 that of the mclk pin at the west end of the north gap, tree-10 and
tree-12 that of a centred south row.

===========  ====================================================  ============  ============
run          change                                                p99           latest
===========  ====================================================  ============  ============
tree-1       release 1.0's tree on build-1's placement             3.618         3.694
tree-2       five roots                                            3.533         3.590
tree-3       five roots, trunks at 0.35 pF                         3.480         3.524
tree-4       as tree-3, branches at 0.25 pF                        3.571         3.661
tree-5       seven roots, trunks at 0.35 pF                        3.462         3.507
tree-6       six roots, trunks at 0.30 pF                          3.495         3.612
tree-7       as tree-3, taps at 0.12 pF                            3.517         3.572
tree-8       as tree-3, hub 0.3 and 0.5 of the way to the mux      3.453, 3.397  3.566, 3.556
floorplan-1  mclk pin at the west end of the north gap, old tree   3.565         3.601
tree-9       floorplan-1's placement, tree-3 with the hub halfway  3.437         3.478
tree-10      south row centred on the die, tree-9's plan           3.447         3.663
tree-11      tree-9 with the relief step                           3.358         3.384
tree-12      tree-10 with the relief step                          3.436         3.479
===========  ====================================================  ============  ============

Lighter trunks and more roots cut the delay of the two heavy stages (tree-3).
Moving the hub towards the mux shortened the root wires from 757 to about
350 um, but the write buffer's flip-flops in the south-west then became the
latest (tree-8: 2918 um of tree, 1980 um of it on one trunk). With the pin at the
gap's west end (1506 um, against 1632 um), the roots run straight south to the
hub. Splitting the slowest driver on the latest path four times (tree-11)
brought the latest sink to within 0.03 ns of the 99th percentile, and the latest
sinks then lay in three directions: the decoder in the east (2078 um of tree),
the write buffer in the south-west and the FIFOs in the north-west.

Floorplan candidates
--------------------

* mclk pin, controller and roots at the gap point nearest the sinks' middle:
  taken. The sinks' centroid is at 1467, 1037 um, so the pin went to the west
  end of the gap, and the placer put the controller beside it.
* South row moved east or centred under the hub: ruled out. Centred on the die
  (tree-10), the write buffer's logic followed ``u_wdb0`` to the south-east of
  the hub and hung from one trunk with 2112 um of wire, 3.663 ns before the relief
  and 3.479 ns after it, against 3.478 and 3.384 ns with the row at the west edge.
* Macro orientations that turn the clock pins towards the hub: ruled out. One
  SRAM clock pin was among the 100 latest sinks (``u_clb1`` clk0, 80th at
  3.623 ns, at 2371, 1356 um, already on the side of the macro that faces the
  hub), and each macro has its two clock pins at opposite ends, so a turn moves
  one pin away as far as it brings the other in.
* Regions that steer the west's mclk logic towards the hub: not tried. The west's
  latest sinks (3.593 ns in tree-1) were 0.1 ns ahead of the east's, and after
  the relief the three directions lay within 0.01 ns of each other.

Not checked here
----------------

The trials ran on the outline that the sorted netlist gave, 2881.4 x 1819.7 um,
since the floorplan still followed the synthesized area. The outline is now
fixed at 2883.3 x 1822.4 um again, so the release placement is not the one of
these trials, and its own tree-stage figures are in its record.

These are tree-stage figures on placement parasitics. Routing adds to the clock
nets (0.02 to 0.04 ns on the latest sink in runs signoff-9 and the clean run of
86600c1, 0.17 ns in signoff-14, whose relief step left stale estimates). The
release run's record gives the routed figure.
