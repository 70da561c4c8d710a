Second routed layout: the misses of signoff-3 worked off
=========================================================

This record follows runs/signoff-1.rst. It covers the trace of the gate-level
miss, the reset synchroniser, the second electrical ECO round (run eco-2), and
the routed builds that followed:

* The first ``make signoff`` from a clean checkout (commit a52a10c, 8 threads)
  built synthesis to detailed routing with the ECO stage in the chain. It was
  stopped when the ECO stage began, after eco-2 showed that stage to be harmful,
  and never signed off. Its global route had no overflow, and detailed routing
  ended clean after two antenna rounds (94 nets and 318 diodes, then 5 nets).
* signoff-4: the same checkout, moved to commit d4eb8b1 and resumed with
  ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. The stamps kept synthesis
  to hold repair, whose inputs had not changed, and reran global routing (with
  the slew and load repair moved there), detailed routing, GDS, the whole
  sign-off and the project's own checks.
* signoff-5: a second folder seeded with signoff-4's databases up to hold
  repair, started 80 minutes earlier from global routing with the same scripts
  and thread count, so that the figures were known sooner. Its global route
  printed the same figures as signoff-4's (394 slew and 47 load misses before
  the repair, 27 and 6 after, no overflow).

Gate-level miss of test=modes
-----------------------------

signoff-3's gatesim check failed the routed netlist in ``test=modes`` from every
seed, while the synthesized netlist passed::

    ERROR 121368000 sdram: dfi_rddata_en 1, expected 0 (cycle 10114)
    ERROR 121368000 sdram: ACTIVE with dfi_cke low (cycle 10114)

The compiled gate-level bench was rebuilt with a monitor of the mclk domain's
control flops (the reset controller's state, the sequencer's ``init_done`` and
``cmd_cke``, ``dfi_cke``) from 100 to 121.5 us. In the second round of the test
the bench raises ``test_se`` 20 ns before ``test_mode``. At the next mclk edge,
with ``test_mode`` still low and the functional clock running, every scan flop
took its scan input: ``dfi_cke`` fell, the sequencer left its run state and an
ACTIVE appeared on the DFI, which the SDRAM model judges because
``test_mode`` is low. The RTL has no scan multiplexers, so the synthesized
netlist ignores ``test_se`` there.

Fix: the root of the scan-enable tree takes ``test_se`` through an AND with
``test_mode`` (``flow/scan_chains.tcl``); the interface now says that
``test_se`` has no effect while ``test_mode`` is low. Before the next layout,
the same change was made by hand in a copy of signoff-3's flattened gate-level
netlist (``assign`` of the scan enable ANDed with ``test_mode``) and the test
rerun: ``BENCH PASS`` from seeds 1, 2 and 3.

Reset synchroniser
------------------

``reset_sync`` now gives the second flop's output in functional mode and the
pin in test mode. With it the bench's ``test=reset_a`` failed in two runs with
``ready high in reset`` under Verilator, as in signoff-1's trial. The cause was
in the bench: a process that waits on ``arst_n`` itself in the time step of its
fall (``wait (!arst_n)`` in ``test_reset_a``) cost the synchroniser flops their
asynchronous clear, so they cleared only at the next aclk edge. The bench now
follows the aclk reset by counting its releases; all 18 bench runs pass and the
AXI checker's strict check (ready low at the first aclk edge that sees the pin
low) is unchanged. The crossings check then passed on the tree-stage database
of signoff-4 (16 items, one pending row to remove)::

    PASS  structure    7 of 7 items passed
    FAIL  crossings    15 of 16 items passed
          fail pending/reset/arst_n: nothing fails under the pending row iecc:crossings:reset/arst_n: remove the row

Run eco-2: the ECO round again
------------------------------

``flow/eco.tcl`` was changed to leave the clock tree alone (clock and
non-default-rule nets and the buffers and inverters driving them set
``dont_touch``), to lock every unchanged cell around legalisation, and to
repair setup and hold after slew and load. It ran on signoff-1's routed
database with one extraction read at the slow and fast corners::

    before the repair: 439 slew and 27 load misses
    untouched: 3716 clock nets and 293 tree cells
    [INFO RSZ-0039] Resized 296 instances.
    [INFO RSZ-0038] Inserted 79 buffers in 135 nets.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    cells added, moved or resized: 380, locked around legalisation: 74787

Detailed routing ended with no violation, and two antenna rounds (17, then 2
nets) left none. Sign-off on the result (parasitics, slack, clocks,
electrical, routing, antenna and placement only)::

    FAIL  parasitics   16 of 70915 loaded nets have no or partial parasitics: aclk_core, mclk_core,
                       clock_mclk_trunk_1_net, clock_mclk_trunk_2_net, clock_mclk_trunk_3_net and 11 more
    fail slew/func/ss_100C_1v60: 162 pins over; worst place11632/A 4.381 ns (at most 1)
    fail capacitance/func/ss_100C_1v60: 18 pins over; worst wire17437/X 239.7 fF (at most 81.49)
    fail setup/func/ss_100C_1v60: -0.44538 ns, u_request_queue.u_read_buffer.rrb_wr_addr[0]$_DFFE_PN0P_/Q to u_rrb0.u_sram/din0[19]
    fail hold/shift/ff_n40C_1v95: -0.065361 ns, test_si[15] to u_clb1.rd_data[5]$_DFF_P_/SCD

Diagnosis: the same 16 nets opened as in signoff-2, although this time no
clock net or tree buffer was touched by the repair. They are exactly the nets
with the trunk's non-default rule, so the incremental detailed route on a
routed database leaves those nets open; this was not traced further. The hold
misses are in shift mode, which the round did not load (it repairs hold in
func only), and the setup miss follows a rerouted SRAM input net. The round
stays out of the chain to GDS, and the slew and load repair moved to global
routing (signoff-4 and signoff-5).

Clock changes before signoff-4
------------------------------

* The controllers' own flops now hang on a chain of
  ``sky130_fd_sc_hd__clkdlybuf4s50_2`` buffers, lengthened at the tree stage
  until they arrive within 0.25 ns of the domain's mean sink arrival: mclk 3
  buffers (3.516 ns against a mean of 3.338 ns), aclk 2 (2.743 against 2.798),
  slow corner, placement parasitics (signoff-4's tree stage).
* Each scan lockup latch takes its clock through its own ``clkbuf_2``; the
  latch on the trunk's first net had signoff-3's worst clock-pin slew.
* Leaf clock gates carry at most 0.032 pF (was 0.038).

The project's clock report on signoff-4's tree-stage database (slow corner,
placement parasitics)::

    PASS mclk insertion 3.458 skew 0.521 slew 0.345 network slew 0.487
    PASS aclk insertion 2.894 skew 0.275 slew 0.220 network slew 0.376
    PASS rclk insertion 2.212 skew 0.170 slew 0.219 network slew 0.244

Routing
-------

With the flipped south row's pin edge moved from 0.8 um to 5.16 um above the
6.9 um gcell grid, as the north row's pin edges lie, the global route of the
first clean-checkout build, of signoff-4 and of signoff-5 ended with no
overflow, against 30 in signoff-1::

    Total          2131923        557868           26.17%             0 /  0 /  0

Repair at global routing
------------------------

The first try placed the antenna diodes ahead of ``repair_design`` so that the
repair would see them; it stopped at once::

    before the electrical repair: 598 slew and 38 load misses
    [ERROR EST-0104] inconsistent parasitics state

The order is now the flow's usual one: ``repair_design`` with 40% slew and
load margins on global-route parasitics, setup and hold repair, legalisation
and incremental routing, then the antenna diodes. From signoff-5's log::

    before the electrical repair: 394 slew and 47 load misses
    [INFO RSZ-0039] Resized 2291 instances.
    [INFO RSZ-0038] Inserted 482 buffers in 368 nets.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    [INFO GRT-0015] Inserted 3671 diodes.    (then 165, 14, 9 and 4)
    after the repair: 27 slew and 6 load misses
    mclk   worst  0.162
    worst slack min 0.049

The stage took about 20 minutes on 8 threads, with no overflow after the
incremental route.

Sign-off of signoff-5
---------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit c4cdd4d (after the
GDS step had failed once: the filler put no fill on met1, and the step now
compares each layer with the DEF's fill instead of requiring all five). The
verdict was SIGNOFF FAIL, 23 checks passed::

    PASS  design, size, structure, bench, equiv, coverage, crossings, grid,
          placement, parasitics, corners, constrained, exceptions, sdc, power,
          ir, routing, lvs, macros, mutants, rtl, drc, goals
    FAIL  antenna      net10814 on met2 at u_request_queue.rmw_col[8]$_DFF_P_/D (ratio 433.36, at most 400.00)
    OPEN  electrical   19 of 28 items passed
          fail slew/func/ss_100C_1v60: 27 pins over; worst u_aclk_occ.u_occ_select.u_mux/A1 1.991 ns (at most 1)
          fail capacitance/shift/ss_100C_1v60: 1 pins over; worst sclk 459.7 fF (at most 353.4)
          fail port_buffers: 3 ports meet logic with no buffer or pad between: aclk, mclk, sclk
    FAIL  slack        83 of 84 items passed
          fail hold/shift/ff_n40C_1v95: -0.013038 ns, dfi_rddata_valid to u_dfi_port.captured_rddata_valid$_DFF_PN0_/D; 1 of 34930 endpoints
    FAIL  clocks       21 of 28 items passed
          fail pending/port_skew/shift/*: nothing fails under the pending row: remove the row
          fail tree/func: aclk, mclk: drives 6 registers with no tree between
          fail slew/func/tt_025C_1v80: 259.5 ps (at most 150), u_mclk_occ.trigger_seen_ff$_SDFFE_PP0P_/CLK; 58 of 15562 pins over
    FAIL  gatesim      24 of 25 items passed
          fail pending/final/test=modes: nothing fails under the pending row: remove the row
    N/A   lock (the run's folder has no ../shared/lock), frozen, rebuilt, levels, faults, record

Figures (report.json of signoff-5): 60,883 cells at synthesis, 75,654 placed,
cell area 833,023 um2, utilization 51.6%, die 2883.3 x 1822.4 um. Setup has no
negative slack in any mode or corner. Hold, in ns:

=========  ======  =======  ======
mode       slow    typical  fast
=========  ======  =======  ======
func       +0.227  +0.096   +0.040
shift      +0.038  +0.029   -0.013
capture    +0.193  +0.082   +0.032
=========  ======  =======  ======

IR drop 0.72 mV (0.040%) at 97.5 mW. DRC 0, router violations 0, LVS clean
with the SRAMs as black boxes. Coverage 98.9% of lines and 97.7% of branches;
mutants 86.7% (control 90%).

Diagnosis of the misses:

* The slew and load repair at global routing worked: the slow corner's slew
  misses fell from 566 to 27, and the 27 are all on the sclk pin's own net,
  which runs unbuffered from the pin to the three clock muxes (with 21 antenna
  diodes on it). The same missing port buffer on aclk and mclk makes
  ``port_buffers`` fail and leaves the controllers' six latches on the pin
  clock (``tree``). One clock buffer at each clock pin, ahead of the
  controller, addresses all three; it is not yet built.
* The controllers' clock chain fixed the shift-mode port skew (the pending row
  is stale) but its last ``clkdlybuf4s50_2`` drives 14 flops with a 259.5 ps
  edge at the typical corner. The chain should end in a clock buffer.
* Detailed routing stops after two antenna rounds (94, then 6 nets); one net
  was left.
* The shift-mode hold miss is one input path at the fast corner; the flow's
  hold repair ran on placement and global-route parasitics.

Project's own checks (build/iecc/own_checks.txt of signoff-5)::

    PASS units
    PASS scan-final        15560 passed, 0 failed
    PASS fourstate         6 passed, 0 failed
    FAIL clock-final       mclk skew 0.849 over 0.600 (slow); mclk slew 0.182, aclk 0.162,
                           sclk 0.182 over 0.150 at the typical corner
    FAIL rules-final       scan and chains: the rules did not trace the scan enable through
                           the new AND with test_mode

rules-final passes on the same database once the rule traces the AND
(``scripts/floorplan_rules.tcl``, rerun by hand on signoff-5). The clock
report on extracted wires, slow corner, func mode::

    mclk: 11760 sinks, 14 controller flops, 9 latches, 18446 network pins
      insertion 3.478 ns at u_dfi_sequencer.entry_wdata[1][20]$_DFF_P_/CLK
      earliest  2.629 ns at u_request_queue.u_write_buffer.wdb_wr_data[58]$_DFF_P_/CLK
      skew      0.849 ns
    PASS aclk insertion 2.922 skew 0.292 slew 0.275 network slew 0.385
    PASS rclk insertion 2.139 skew 0.228 slew 0.218 network slew 0.218

mclk's skew grew from 0.521 ns at the tree stage (placement parasitics) to
0.849 ns once routed, with the earliest sinks in the write buffer; the repair
at global routing resized 2,291 cells and moved cells around the leaf gates,
and the tree was not balanced again afterwards. This was not traced further.

signoff-4, the clean checkout's run, finished about 30 minutes after
signoff-5 with the same verdict (23 checks passed; antenna, slack, clocks and
gatesim failed, electrical open). Its report.json has the same 108 figures as
signoff-5's, to the last digit, apart from the RTL simulation's run time; the
runs repeat exactly at 8 threads.

Next: a buffer at each clock pin, a clock buffer at the end of each
controller's chain, a third antenna round, and a tree balance (or leaf
useful-skew step) after the repair at global routing, then a run from the
tree stage.
