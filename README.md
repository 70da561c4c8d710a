# Lurion-IECC

`iecc` is the inline ECC data path of a space-grade SoC's SDR SDRAM
controller. It takes AXI4 requests on aclk (75 MHz), stores every 256-bit word
with a 19-bit double-error-correcting, triple-error-detecting BCH check slot in
a carved-out region of a 64-bit SDRAM, and drives a DFI-style 1:1 port on mclk
(83.3 MHz). It contains an AXI4 slave, five asynchronous FIFOs, a request queue
with a hazard table and a partial-write unit, a 4-way check-line buffer, the
BCH encoder and decoder, an SDRAM sequencer, a register-ring node, two on-chip
clock controllers and seven SRAM macros. It is one flat level in
sky130_fd_sc_hd, closed in functional, scan shift and at-speed capture modes.

![routed layout of run signoff-9, cells coloured by unit](runs/layout.png)

Release 1.0 is run **signoff-9**: `make signoff THREADS=8 SIGNOFF_ARGS=--record`
on a fresh clone of commit d6b9ba8, in a folder beside the shared lock (the lock
check ran and passed), with build/ empty at the start. It built every stage from
synthesis to GDS, the ECO round on the routed database included, ran the whole
sign-off command and then the project's own checks (runs/signoff-9.rst). Every
figure below is from that run. The commits after d6b9ba8 add tests,
run records and documents; the flow and the RTL are those of d6b9ba8.

The sign-off verdict is **SIGNOFF PASS**: 29 checks passed, none open, none
failed. `signoff run --release`, with the release bars,
ran on the same build and gave SIGNOFF PASS with 30 checks passed.
The project's own checks pass (unit benches, scan shift and four-state reset on
the routed netlist, floorplan rules, the controller bench with SDF, the hand-off
view check and the setup report) except the clock report, which fails on mclk
insertion: 3.560 ns against the specification's 3.5 ns. The sign-off command
signs the design off. The specification's insertion delay (Targets: 3.5 ns on
mclk and aclk, controller included) is not among the locked limits, so sign-off
does not judge it; the project's clock report does, and the block misses it by
0.06 ns. That miss is listed below and in signoff/pending. The design is
therefore not signed off against the specification as a whole: SIGNOFF PASS
covers the locked limits, and the insertion target stays open.

| target | specification | signoff-9 (release 1.0) |
|---|---|---|
| setup, mclk 83.3 MHz and aclk 75 MHz | no negative slack at ss, 1.60 V, 100 C with 5% OCV, extracted | met in every mode and corner; mclk +0.175 ns at ss |
| hold | no negative slack | worst +0.058 ns (func, ff); shift and capture +0.104 ns at ff; at ss func +0.210, shift and capture +0.431 |
| clock insertion, mclk and aclk | at most 3.5 ns at the slow corner, controller included | **3.560** and 3.142 ns (project's clock report, extracted, late derate) |
| skew within mclk and within aclk | at most 0.6 ns, port registers included | 0.448 and 0.247 ns |
| port skew (sign-off) | registers on port paths near the mean | 0.576 ns, pass |
| clock-pin slew at typical | at most 150 ps | 141.5 ps at the worst of 15,562 pins |
| clock tree from every pin | a built tree, a buffer at each clock pin | pass |
| slew, load and fanout | within Liberty and the SDC | no miss |
| static IR drop | at most 3% per rail with 4 mW per SRAM | 0.040% (0.72 mV) at 98.7 mW |
| routing, antennas | clean | no router violation, no antenna net |
| global route | no overflow | no overflow |
| DRC, LVS | clean | clean (SRAMs as black boxes; density not checked) |
| gate-level simulation, equivalence, crossings | pass | pass |
| sequential reads | at most 36 mclk cycles per 8 words | 36.00 (36.50 for two streams) |
| sequential full-word writes | stated (interface, Throughput) | 88.88 mclk cycles per 8 words |
| coverage | at least 90% of lines and branches | 98.9% of lines, 97.7% of branches |
| mutants | sign-off's bars | 86.7% (six survivors); 90.0% with the testbench of 17ade58 (four survivors, none of which reaches a port; runs/mutants.rst) |
| cells | 60,883 at synthesis, Chien width 69 (specification, Size) | 60,883 at synthesis, 76,945 placed |
| die | 2883.3 x 1822.4 um, fixed at RTL freeze (at most 5,255,000 um2) | 2883.3 x 1822.4 um (5.254 mm2), 51.9% utilization |
| macro area | at least 1,722,800 um2 | 1,722,852 um2 |
| scan | 16 chains, each in one domain | 11 mclk, 4 aclk, 1 rclk; the shift simulation of the routed netlist passes |

Setup slack of each clock as measured, the worst path to a register or macro
with the controllers' latch ends set apart (`make setup-report`; sign-off's
own figure stops at 0.000 on those latches), in ns:

| mode | corner | mclk | aclk | rclk | sclk |
|---|---|---|---|---|---|
| func | ss_100C_1v60 | +0.175 | +2.623 | +17.015 | - |
| func | tt_025C_1v80 | +2.384 | +4.984 | +18.894 | - |
| func | ff_n40C_1v95 | +2.902 | +5.496 | +19.597 | - |
| capture | ss_100C_1v60 | +0.175 | +2.623 | - | +16.789 |
| capture | tt_025C_1v80 | +2.384 | +4.984 | - | +18.774 |
| capture | ff_n40C_1v95 | +2.902 | +5.496 | - | +19.518 |
| shift | ss_100C_1v60 | +3.284 | +3.493 | - | +13.751 |
| shift | tt_025C_1v80 | +4.540 | +4.984 | - | +15.845 |
| shift | ff_n40C_1v95 | +4.970 | +5.496 | - | +16.760 |

Listed misses of the project's own tests: the AXI unit bench's test "readies
low from the moment arst_n falls" fails under Verilator 5.046, which skips an
asynchronous clear while another process waits on the pin; tests/simulator
shows the fault in 20 lines (Icarus clears the flop), and the unit bench
reports that test as MISS while the fault stands. The project's clock report
fails on mclk insertion, 3.560 ns against the specification's 3.5 ns.

**RTL freeze** is declared at commit a52a10c, the last RTL change (the reset
synchroniser gives its second flop's output in functional mode, which the
crossings check asked for; runs/signoff-4.rst). Every later change to rtl/
needs a reason from a report, a review or a failing test, named in its commit.

## Release 1.0

Version 1.0 is commit d6b9ba8, the commit that run signoff-9 built from a fresh
clone; the commits after it add tests, run records, pictures and documents,
and leave the flow and the RTL as they were. The release database is
signoff-9's: SIGNOFF PASS from the sign-off command (runs/signoff-9.rst,
runs/release-1.0.rst).

Known misses:

- mclk insertion 3.560 ns against the specification's 3.5 ns (the project's
  clock report, slow corner with the late derate; the sign-off command has no
  insertion limit and passes its clock checks). The tree misses it already at
  the tree stage; three other trunk designs were slower (runs/clock-entry.rst),
  growing the routed tree's drivers above the late sinks in the ECO round
  did not move it (runs/eco-4.rst), and a clock entry at the tree's hub with a
  relief step before the balance routed to 3.581 ns in its own release run
  (runs/clock-entry.rst, runs/signoff-14.rst). It stays in signoff/pending as the
  project's own row `clock-final`.
- the AXI unit bench's listed miss under Verilator (above).

Two runs of the same flow from fresh clones give different layouts: the
synthesized netlist names and orders its nets differently from run to run, and
placement follows (runs/signoff-9.rst). Two syntheses of the same inputs in one
folder differ too, with address randomisation off, and from one saved
elaborated design read by two separate processes, so the cause lies in Yosys's
passes after elaboration; it was not traced further. Figures of one run do not
carry over to a rebuild exactly: the latest mclk sink before balancing was
3.449, 3.537 and 3.560 ns on three placements of one flow (runs/clock-entry.rst).

Open in the flow, found in the trials after release 1.0 and not applied, since
the trial flow was put back and no later release run was made:

- the tree stage's relief step estimates only the nets it touches, and the
  balance after it read the latest sink 0.07 ns late (run clock-entry-11); a full
  estimate after it is the fix.
- the ECO's skew rounds stop on a round that gains nothing but keep that
  round's growth (signoff-14: 3.419 to 3.457 ns in the stage's terms).
- the ECO reads one unscaled extraction at every corner, so a net at 1.022 ns of
  slew at the slow corner with maximum RC passed its check (signoff-14).
- the clock's late-arrival procedure stands in three copies
  (flow/clock_balance.tcl, flow/eco.tcl and scripts/clock_tree_report.tcl).

Hand-off views, built by `make handoff` under build/iecc/handoff/ from the
routed database, and read back by `make handoff-check` (120 passed, 0 failed on
signoff-9):

| view | files |
|---|---|
| GDS | `iecc.gds`, the stream with fill as DRC and LVS read it |
| LEF | `iecc.lef`: outline, pins on their layers, obstructions on met1 to met4, met5 straps as power pins |
| Liberty | `iecc_MODE_CORNER.lib` for func, shift and capture at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written in a session of its own |
| netlist | `iecc.v` (logic only) and `iecc_physical.v` (with fill, tap, decap and diodes) |
| SPEF | `iecc_CORNER.spef`, one per corner, from the kit's extraction rules |
| SDC | `iecc_MODE.sdc`, one per mode |
| scan | `iecc_scan.json`: chains, domains, scan pins, lengths, cell order and lockup latches |

The integration chapter (doc/integration.rst) and the test chapter
(doc/test.rst) describe how to use them.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `iecc` in rtl/iecc.sv |
| tb/ | the top-level testbench, SDRAM and PHY model, AXI checker, quiet SRAM models |
| tests/ | unit benches of the codec, AXI side, sequencer, request path, clock controller and ring; BCH vectors in tests/cases/; tests/simulator, a check of the simulator's asynchronous clear; tests/occ_gate, the controller bench on the routed netlist with SDF |
| model/ | the BCH reference model (bch.py) and the two Murphi models |
| flow/ | the flow's Tcl library and stage scripts; constraints by mode in flow/constraints/ |
| scripts/ | the project's own checks (clock-tree report, floorplan rules, scan shift, hand-off view check, setup report) and the generators of the size and pin tables |
| signoff/ | the sign-off configuration and the specification's locked limits |
| doc/ | the specification, interface, integration and test chapters, unit contracts, design review and models |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed EDA tools (Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Rumur for `make model`), the
sky130A kit with sky130_fd_sc_hd and its SRAM macros under `$PDK_ROOT`, and the
machine's `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

## Use

The test command is:

    make ci

It runs, in order: `signoff run signoff/iecc.toml --only lock,design,bench,mutants,coverage`
(the testbench on the RTL, its mutants and its line and branch coverage), the
unit benches, the flow through global placement with the flow checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies) and the floorplan rules, and `signoff run --early` on the
placed database.

`make signoff` builds every stage from the checkout to GDS under build/iecc/
(synthesis, floorplan, placement with scan, clock trees, hold repair in each
mode, global and detailed routing, the ECO round on the routed database, fill
and GDS), runs the whole
`signoff run signoff/iecc.toml`, and then the project's own checks of the
routed layout, listed in build/iecc/own_checks.txt. `SIGNOFF_ARGS=--record` writes
the run's figures to runs/signoff.csv:

| check | target | what it does |
|---|---|---|
| unit benches | `make units` | the seven unit benches |
| scan shift | `make scan-final` | flushes a pattern through every chain of the routed netlist |
| four-state reset | `make fourstate` | the routed netlist in Icarus from an unknown state; no control output may be unknown after reset |
| clock trees | `make clock-final` | insertion, skew and clock-network slew at every corner in every mode, on extracted wires |
| floorplan rules | `make rules-final` | utilization, keep-outs, pins, layers, scan and chain rules on the routed database |
| clock controllers | `make occ-gate` | the controller bench on the routed netlist with SDF at the slow and fast corners |
| hand-off views | `make handoff-check` | builds the views (`make handoff`) and reads each back against the DEF, the netlist and the block's own timing |
| setup report | `make setup-report` | worst setup slack of each clock, mode and corner from sign-off's path reports |

The ECO round (`make eco`, flow/eco.tcl) repairs slew, load, setup and hold on
the routed database's extracted wires, grows clock drivers whose pins slew over
the limit or whose sinks arrive late, legalises only the changed cells, routes
their nets and the clock trunks again, and fails on any open net (runs/eco-3.rst).

Other targets: `make place`, `make cts`, `make grt` and `make route` build the
stages up to one (databases under build/iecc/), `make clock-report` measures
the tree after the tree stage, `make scan-sim` shifts a pattern through the
placed netlist, `make picture` draws runs/layout.png, `make handoff` builds the
hand-off views under build/iecc/handoff/, `make model` runs the
two Murphi models (outside CI), and `make units` runs the unit benches. Every
stage reruns only when the content of its inputs changes. Detailed routing
starts only when the global route has no overflow.
