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

![routed layout of run signoff-8, cells coloured by unit](runs/layout.png)

The design is **not signed off**. Release 1.0 (below) is the best routed
database, signoff-8, with its misses listed. Two runs carry the figures:

- **signoff-6** is the closing run: `make signoff THREADS=8 SIGNOFF_ARGS=--record`
  on a fresh clone of commit c312162, beside the shared lock (the lock check ran
  and passed), with build/ empty at the start. It rebuilt every stage from
  synthesis. Verdict SIGNOFF FAIL: clock-pin slew of 176.6 ps at 56 mclk pins
  under its open row, and four pending rows with nothing left under them, which
  commit 79c0f9a removes (runs/signoff-6.rst).
- **signoff-8** is signoff-6's routed database taken through the ECO round of
  commit f8497e6 and then through finish, GDS, the sign-off command and the
  project's own checks. The ECO stage ran in a scratch folder at 6 threads on
  signoff-6's `final.odb` and its outputs were placed in a second build folder
  that links signoff-6's earlier stages, with stamps made by `make`; the own
  checks ran beside the sign-off command rather than after it. It is not a
  clean-checkout run (runs/signoff-8.rst). signoff-7, the same with the ECO of
  79c0f9a, broke a load limit in the ECO's margin repair (runs/signoff-7.rst).

signoff-8's verdict is **SIGNOFF OPEN**: 28 checks pass, and the one left open
is clock-pin slew at the typical corner, under its pending row. The project's
own checks pass except the clock report (mclk insertion and clock-pin slew).

| target | specification | signoff-6 (closing run) | signoff-8 (release 1.0) |
|---|---|---|---|
| setup, mclk 83.3 MHz and aclk 75 MHz | no negative slack at ss, 1.60 V, 100 C with 5% OCV, extracted | met in every mode and corner; mclk +0.058 ns at ss | met in every mode and corner; mclk +0.044 ns at ss |
| hold | no negative slack | worst +0.053 ns (func, ff); shift +0.060, capture +0.056 at ff | worst +0.053 ns; func +0.053, shift +0.082, capture +0.056 at ff |
| clock insertion, mclk and aclk | at most 3.5 ns at the slow corner, controller included | 3.816 and 3.037 ns (project's clock report, extracted) | **3.623** and 3.037 ns |
| skew within mclk and within aclk | at most 0.6 ns, port registers included | 0.669 and 0.246 ns | 0.477 and 0.246 ns |
| port skew (sign-off) | registers on port paths near the mean | 0.401 ns, pass | 0.397 ns, pass |
| clock-pin slew at typical | at most 150 ps | 176.6 ps at 56 of 15,562 pins | **163.7 ps** at 38 pins, worst at the aclk controller's gate latch |
| clock tree from every pin | a built tree, a buffer at each clock pin | pass | pass |
| slew, load and fanout | within Liberty and the SDC | no miss | no miss |
| static IR drop | at most 3% per rail with 4 mW per SRAM | 0.040% (0.72 mV) at 99.1 mW | 0.040% (0.72 mV) at 99.1 mW |
| routing, antennas | clean | no router violation, no antenna net | no router violation, no antenna net |
| global route | no overflow | no overflow | no overflow (signoff-6's route) |
| DRC, LVS | clean | clean (SRAMs as black boxes) | clean (SRAMs as black boxes) |
| gate-level simulation, equivalence, crossings | pass | pass | pass |
| sequential reads | at most 36 mclk cycles per 8 words | 36.00 (36.50 for two streams) | 36.00 (36.50 for two streams) |
| sequential full-word writes | stated (interface, Throughput) | 88.88 mclk cycles per 8 words | 88.88 mclk cycles per 8 words |
| coverage | at least 90% of lines and branches | 98.9% of lines, 97.7% of branches | 98.9% of lines, 97.7% of branches |
| mutants | sign-off's bars | 86.7% | 86.7% |
| cells | 60,883 at synthesis, Chien width 69 (specification, Size) | 60,883 at synthesis, 76,886 placed | 60,883 at synthesis, 76,889 placed |
| die | 2883.3 x 1822.4 um, fixed at RTL freeze (at most 5,255,000 um2) | 2883.3 x 1822.4 um (5.254 mm2), 51.8% utilization | 2883.3 x 1822.4 um (5.254 mm2), 51.8% utilization |
| macro area | at least 1,722,800 um2 | 1,722,852 um2 | 1,722,852 um2 |
| scan | 16 chains, each in one domain | 11 mclk, 4 aclk, 1 rclk; shift simulation of the routed netlist passes | the same; the scan description matches the chains that it flushes |

Setup slack of each clock as measured, the worst path to a register or macro
with the controllers' latch ends set apart (`make setup-report`; sign-off's
own figure stops at 0.000 on those latches), in ns:

| mode | corner | mclk | aclk | rclk | sclk |
|---|---|---|---|---|---|
| func | ss_100C_1v60 | +0.044 | +3.283 | +17.279 | - |
| func | tt_025C_1v80 | +2.446 | +5.098 | +19.030 | - |
| func | ff_n40C_1v95 | +2.944 | +5.558 | +19.668 | - |
| capture | ss_100C_1v60 | +0.044 | +3.283 | - | +17.097 |
| capture | tt_025C_1v80 | +2.446 | +5.098 | - | +18.932 |
| capture | ff_n40C_1v95 | +2.944 | +5.558 | - | +19.605 |
| shift | ss_100C_1v60 | +3.414 | +3.779 | - | +13.830 |
| shift | tt_025C_1v80 | +4.605 | +5.098 | - | +15.901 |
| shift | ff_n40C_1v95 | +5.009 | +5.558 | - | +16.793 |

Listed misses of the project's own tests: the AXI unit bench's test "readies
low from the moment arst_n falls" fails under Verilator 5.046, which skips an
asynchronous clear while another process waits on the pin; tests/simulator
shows the fault in 20 lines (Icarus clears the flop), and the unit bench
reports that test as MISS while the fault stands. The project's clock report
fails on mclk insertion and on clock-pin slew, as in the table.

**RTL freeze** is declared at commit a52a10c, the last RTL change (the reset
synchroniser gives its second flop's output in functional mode, which the
crossings check asked for; runs/signoff-4.rst). Every later change to rtl/
needs a reason from a report, a review or a failing test, named in its commit.

## Release 1.0

Version 1.0 is this commit. Its database is signoff-8's: the RTL of the freeze
(a52a10c), every stage to detailed routing from the fresh clone of c312162
(signoff-6), the ECO round of f8497e6, then finish and GDS. The flow scripts of
this commit build the same stages; commits after c312162 changed the ECO, the
finish step, the hand-off targets and the documents, and no later commit
changes a stage before the ECO. A `make signoff` from a fresh clone of this
commit, which the release calls for, was not run; signoff-6, the same flow up
to the ECO, took 2 h 20 min. `signoff run --release` ran on signoff-8's build
and gave SIGNOFF FAIL, with 29 checks passed and clocks failed, since the
release bars allow nothing open (runs/release-1.0.rst).

Known misses:

- clock-pin slew at the typical corner, 163.7 ps against 150 at 38 of 15,562
  pins, worst at the aclk controller's gate latch behind its `or3_1`
  (signoff/pending, open);
- mclk insertion 3.623 ns against the specification's 3.5 ns (the project's
  clock report, slow corner with the late derate); the tree misses it by
  0.17 ns already at the tree stage, and three other trunk designs were slower
  (runs/clock-entry.rst);
- the project's clock report also counts clock-pin slew over 0.150 ns at the
  typical corner at 20 mclk pins (0.157 ns), 7 aclk pins (0.151 ns) and 27 sclk
  pins in shift (0.157 ns).

Hand-off views, built by `make handoff` under build/iecc/handoff/ from the
routed database, and read back by `make handoff-check` (120 passed, 0 failed
on signoff-8):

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
