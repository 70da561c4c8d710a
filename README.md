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

![routed layout of runs signoff-1 and signoff-3, cells coloured by unit](runs/layout.png)

The design is **not signed off**. It is routed and streamed to GDS, and the
whole sign-off command has run on it in all three modes at the three corners;
the misses stand in signoff/pending. The table gives the targets against the
latest measured figures, each with the run that made it (runs/signoff-1.rst).
Run signoff-3 judged the routed database of signoff-1 again, with the fill on
the kit's layers and the corrected power-up check of the bench.

| target | specification | measured | run |
|---|---|---|---|
| setup, mclk 83.3 MHz and aclk 75 MHz | no negative slack at ss, 1.60 V, 100 C with 5% OCV, extracted | met in func, shift and capture at every corner | signoff-1, signoff-3 |
| hold | no negative slack | worst +0.031 ns (shift, fast corner) | signoff-1 |
| clock insertion, mclk and aclk | at most 3.5 ns at the slow corner | 3.507 ns and 3.004 ns (project's clock report, extracted) | signoff-1 |
| skew within mclk and within aclk | at most 0.6 ns | 0.618 ns and 0.296 ns | signoff-1 |
| clock-pin slew at typical | at most 150 ps | 166 ps at 52 of 15,562 pins | signoff-1 |
| slew and load | within Liberty and the SDC | 566 slew and 26 load misses at the slow corner | signoff-1, signoff-3 |
| static IR drop | at most 3% per rail with 4 mW per SRAM | 0.043% (0.77 mV), 94.4 mW with the workload | signoff-1 |
| routing, antennas | clean | no router violation, no antenna | signoff-3 |
| DRC | clean | clean | signoff-3 |
| LVS | clean | clean (SRAMs as black boxes) | signoff-3 |
| gate-level simulation | the bench passes on both netlists | synthesized netlist passes; routed netlist fails `test=modes` | signoff-3 |
| sequential reads | at most 36 mclk cycles per 8 words | 36.00 (36.50 for two interleaved streams) | bench `test=workload`, `test=order` |
| coverage | at least 90% of lines and branches | 98.9% of lines, 97.7% of branches | signoff-1 |
| cells | about 38,000 | 60,881 at synthesis (Chien width 69), 75,088 placed | signoff-1 |
| die | about 1.6:1 from 45% starting utilization | 2883.3 x 1822.4 um (5.254 mm2), 51.2% after routing | signoff-1 |
| macro area | at least 1,722,800 um2 | 1,722,852 um2 | signoff-1 |
| scan | 16 chains, each in one domain | 11 mclk, 4 aclk, 1 rclk; shift simulation of the routed netlist 15560 passed, 0 failed | signoff-1 |

RTL freeze is not yet declared. The crossings check calls for one more RTL
change, to the reset synchronizer (runs/signoff-1.rst), and the freeze follows
it. `make signoff` has not yet been run from a clean checkout in one go; the
routed layout above was built stage by stage in one build folder with the
committed scripts, and its global route was let through the overflow gate with
`MAX_OVERFLOW=40` (30 gcells overflowed at the south macros' pin edge).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `iecc` in rtl/iecc.sv |
| tb/ | the top-level testbench, SDRAM and PHY model, AXI checker, quiet SRAM models |
| tests/ | unit benches of the codec, AXI side, sequencer, request path, clock controller and ring; BCH vectors in tests/cases/ |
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
routed layout, listed in build/iecc/own_checks.txt:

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
