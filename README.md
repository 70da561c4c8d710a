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

![routed layout of run signoff-5, cells coloured by unit](runs/layout.png)

The design is **not signed off**. It is routed and streamed to GDS by
`make signoff`, and the whole sign-off command has run on it in all three modes
at the three corners; the misses stand in signoff/pending. The table gives the
targets against the latest measured figures, each with the run that made it
(runs/signoff-4.rst for signoff-4 and signoff-5, runs/signoff-1.rst before).
signoff-4 is `make signoff` run from a clean checkout; signoff-5 is the same
build from global routing on, started from signoff-4's hold-repaired database
in a second folder so that its figures came sooner. Their sign-off reports
hold the same figures.

| target | specification | measured | run |
|---|---|---|---|
| setup, mclk 83.3 MHz and aclk 75 MHz | no negative slack at ss, 1.60 V, 100 C with 5% OCV, extracted | met in func, shift and capture at every corner | signoff-5 |
| hold | no negative slack | -0.013 ns at one endpoint (shift, fast corner, `dfi_rddata_valid` input); func +0.040, capture +0.032 at fast | signoff-5 |
| clock insertion, mclk and aclk | at most 3.5 ns at the slow corner | 3.478 ns and 2.922 ns (project's clock report, extracted) | signoff-5 |
| skew within mclk and within aclk | at most 0.6 ns | 0.849 ns and 0.292 ns | signoff-5 |
| clock-pin slew at typical | at most 150 ps | 259.5 ps at 58 of 15,562 pins (the controllers' flops) | signoff-5 |
| clock tree from every pin | a built tree | the controllers' latches hang on the aclk and mclk pins | signoff-5 |
| slew and load | within Liberty and the SDC | 27 slew misses and one load miss, all on the unbuffered sclk pin net | signoff-5 |
| static IR drop | at most 3% per rail with 4 mW per SRAM | 0.040% (0.72 mV), 97.5 mW with the workload | signoff-5 |
| routing, antennas | clean | no router violation; one antenna net (ratio 433 against 400) | signoff-5 |
| global route | no overflow | no overflow | signoff-4, signoff-5 |
| DRC | clean | clean | signoff-5 |
| LVS | clean | clean (SRAMs as black boxes) | signoff-5 |
| gate-level simulation | the bench passes on both netlists | passes on both | signoff-5 |
| crossings, equivalence | every crossing with its scheme; netlists equal | pass | signoff-5 |
| sequential reads | at most 36 mclk cycles per 8 words | 36.00 (36.50 for two interleaved streams) | signoff-5 bench |
| coverage | at least 90% of lines and branches | 98.9% of lines, 97.7% of branches | signoff-5 |
| cells | 60,883 at synthesis, Chien width 69 (specification, Size) | 60,883 at synthesis (Chien width 69), 75,654 placed | signoff-5 |
| die | about 1.6:1 from 45% starting utilization | 2883.3 x 1822.4 um (5.254 mm2), 51.6% after routing | signoff-5 |
| macro area | at least 1,722,800 um2 | 1,722,852 um2 | signoff-5 |
| scan | 16 chains, each in one domain | 11 mclk, 4 aclk, 1 rclk; shift simulation of the routed netlist 15560 passed, 0 failed | signoff-5 |

Listed misses of the project's own tests: the AXI unit bench's test "readies
low from the moment arst_n falls" fails under Verilator 5.046, which skips an
asynchronous clear while another process waits on the pin; tests/simulator
shows the fault in 20 lines (Icarus clears the flop), and the unit bench
reports that test as MISS while the fault stands. The project's clock report
fails on mclk skew and clock-pin slew, as in the table.

**RTL freeze** is declared at commit a52a10c, the last RTL change (the reset
synchroniser gives its second flop's output in functional mode, which the
crossings check asked for; runs/signoff-4.rst). Every later change to rtl/
needs a reason from a report, a review or a failing test, named in its commit.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `iecc` in rtl/iecc.sv |
| tb/ | the top-level testbench, SDRAM and PHY model, AXI checker, quiet SRAM models |
| tests/ | unit benches of the codec, AXI side, sequencer, request path, clock controller and ring; BCH vectors in tests/cases/; tests/simulator, a check of the simulator's asynchronous clear |
| model/ | the BCH reference model (bch.py) and the two Murphi models |
| flow/ | the flow's Tcl library and stage scripts; constraints by mode in flow/constraints/ |
| scripts/ | the project's own checks: clock-tree report and floorplan rules |
| signoff/ | the sign-off configuration and the specification's locked limits |
| doc/ | the specification, interface, unit contracts, design review and models |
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
mode, global and detailed routing, fill and GDS), runs the whole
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

Other targets: `make place`, `make cts`, `make grt` and `make route` build the
stages up to one (databases under build/iecc/), `make clock-report` measures
the tree after the tree stage, `make scan-sim` shifts a pattern through the
placed netlist, `make picture` draws runs/layout.png, `make model` runs the
two Murphi models (outside CI), and `make units` runs the unit benches. Every
stage reruns only when the content of its inputs changes. Detailed routing
starts only when the global route has no overflow.
