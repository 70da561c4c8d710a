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

![routed layout of release 1.6 (run signoff-23), cells coloured by unit](runs/layout.png)

## Sign-off status

**The design is not signed off.** A release is signed off when one run of the
sign-off command on its layout gives SIGNOFF PASS, every one of the project's
own checks passes on the same layout, and signoff/pending is empty
(requirements, Verification and sign-off). Release 1.6 (run signoff-23) gives
SIGNOFF PASS and passes all nine own checks, but signoff/pending holds one miss:

- `read-latency`: 15 mclk cycles from the last DFI data beat to the word in the
  read buffer, against the requirements' bound of 11 (tests/latency;
  specification, Read latency).

## Release 1.6

Release 1.6 is release 1.5's RTL and flow laid out again with one change to
the ECO round on the routed database, and its synthesis gives release 1.5's
netlist. The round judges each clock growth on its own and undoes it where the
driver's own sinks come no earlier, or where the larger cell has no room in
its row and its sinks arrive within 0.15 ns of their domain's latest, since
legalisation then moves it onto wires that the round's estimate does not see
(runs/release-1.6.rst, runs/eco-14.rst). mclk's insertion at the slow corner
is 3.459 ns, within the specification's 3.5 ns.

Release 1.6 carries release 1.5's changes: the flow reads a copy of the cells'
LEF in which the antenna diode has no gate area, so that the repair judges the
nets that diodes protect by their true ratio, and `make antenna-gds` checks
the antenna rule on the streamed GDS with the cells' and SRAMs' own layout,
layer by layer with the conductors up to each layer (runs/release-1.5.rst).
`make antenna-test` (in CI) gives it small layouts that it must fail and pass.
Before that, release 1.4 made an mclk reset finish the operations in progress
at the DFI and start no new one, with `mrst_n` low for at least 270 mclk
cycles, 290 after power-up (interface, Resets); synthesis maps register arrays
word by word and keeps the RTL's state coding, so that sign-off's comparison
with the RTL pairs every register (runs/rtl-array-names.rst); and the ECO
round pads clock nets whose sinks all arrive more than 0.5 ns early
(runs/release-1.4.rst).

Release 1.6 is run **signoff-23**. `make route THREADS=8` built the stages up
to the detailed route on a fresh clone of 4741cd7 with build/ linked to an
empty folder (22:19 to 00:26); its routed database has release 1.5's checksum.
`make signoff THREADS=8 SIGNOFF_ARGS=--record` then ran on the same clone
brought forward to 422c2ee, which changes flow/eco.tcl and records only, from
the ECO round on (00:27 to 02:20; runs/signoff-23.rst).

The sign-off command gives **SIGNOFF PASS**: 29 checks pass, and frozen,
rebuilt, levels, faults and record have nothing to judge. Its comparison of
the final netlist with the RTL (`rtl`) proves all but 24 of 47,910 points,
which rest on its random runs: 12 in the Berlekamp-Massey unit, 10 bits of the
error record's address snapshot and 2 of the encoder's output, as on release
1.5.

All nine of the project's own checks pass on the same layout
(build/iecc/own_checks.txt): the unit benches (eight, with the listed misses
below), the scan shift simulation of the routed netlist, the four-state reset
simulation, the clock report, the floorplan rules, the controller bench on
the routed netlist with SDF, the hand-off views (120 passed, 0 failed), the
setup report and the GDS antenna check (no violation on li1 or met1 to met5).

| target | specification | signoff-23 (release 1.6) |
|---|---|---|
| setup, mclk 83.3 MHz and aclk 75 MHz | no negative slack at ss, 1.60 V, 100 C with 5% OCV, extracted | met in every mode and corner; worst per clock below |
| hold | no negative slack | worst +0.045 ns at ff in capture, +0.053 in shift, +0.097 in func; at ss func +0.356, shift +0.255, capture +0.293 |
| clock insertion, mclk and aclk | at most 3.5 ns at the slow corner, controller included | 3.459 ns on mclk and 3.004 ns on aclk (project's clock report, extracted, late derate) |
| skew within mclk and within aclk | at most 0.6 ns, port registers included | 0.494 ns on mclk, 0.329 ns on aclk |
| port skew (sign-off) | registers on port paths near the mean | 0.161 ns on mclk, 0.102 on aclk; 0.632 ns at most, sclk in shift (limit 1.2) |
| clock-pin slew at typical | at most 150 ps | 140.3 ps (sign-off) |
| clock tree from every pin | a built tree, a buffer at each clock pin | pass |
| slew, load and fanout | within Liberty and the SDC | no miss |
| static IR drop | at most 3% per rail with 4 mW per SRAM | 0.040% (0.72 mV) at 100.3 mW |
| routing, antennas | clean | no router violation; no antenna net in sign-off's check, whose database now gives the diode no gate, nor in the GDS check with the cells' and SRAMs' own layout on li1 and met1 to met5 (cut layers not checked) |
| DRC, LVS | clean | clean (SRAMs as black boxes; density not checked) |
| equivalence with synthesis, gate-level simulation, crossings | pass | pass |
| final netlist against the RTL (sign-off `rtl`) | pass | pass, 24 of 47,910 points on random runs |
| `mrst_n` minimum length | covers every pipeline and handshake that the reset clears | 270 cycles, the reset forced after 256; about 140 cycles of drain at worst (interface, Resets), the last DFI command at most 94 cycles into `mrst_n` in `test=reset_m` (signoff-21, the same RTL) |
| read latency, last DFI data beat to the word in the read buffer | at most 11 mclk cycles (requirements, Known risks) | **15 cycles** at Chien width 69 and 72, a listed miss (tests/latency; specification, Read latency) |
| sequential reads | at most 36 mclk cycles per 8 words | 36.00 |
| sequential full-word writes | stated (interface, Throughput) | 88.50 mclk cycles per 8 words |
| coverage | at least 90% of lines and branches | 99.0% of lines, 98.0% of branches |
| mutants | sign-off's bars | 90% of all, 95% of control; survivors 11, 18, 21 and 102, as before (runs/mutants.rst) |
| cells | 60,883 at synthesis, Chien width 69 (specification, Size) | 61,765 at synthesis, 79,170 placed |
| die | 2883.3 x 1822.4 um, fixed at RTL freeze (at most 5,255,000 um2) | 2883.3 x 1822.4 um (5.254 mm2), 52.1% utilization |
| macro area | at least 1,722,800 um2 | 1,722,852 um2 |
| scan | 16 chains, each in one domain | 16 chains (doc/test.rst); the shift simulation of the routed netlist passes |

Setup slack of each clock, the worst path to a register or macro with the
controllers' latch ends set apart (`make setup-report`; sign-off's own figure
stops at 0.000 on those latches), in ns, from signoff-23:

| mode | corner | mclk | aclk | rclk | sclk |
|---|---|---|---|---|---|
| func | ss_100C_1v60 | +0.148 | +3.439 | +17.322 | - |
| func | tt_025C_1v80 | +2.584 | +4.916 | +19.047 | - |
| func | ff_n40C_1v95 | +3.026 | +5.477 | +19.688 | - |
| capture | ss_100C_1v60 | +0.148 | +3.439 | - | +17.145 |
| capture | tt_025C_1v80 | +2.584 | +4.916 | - | +18.952 |
| capture | ff_n40C_1v95 | +3.026 | +5.477 | - | +19.626 |
| shift | ss_100C_1v60 | +3.448 | +3.500 | - | +14.204 |
| shift | tt_025C_1v80 | +4.617 | +4.986 | - | +16.110 |
| shift | ff_n40C_1v95 | +5.016 | +5.498 | - | +16.919 |

Listed misses of the project's own tests: the AXI unit bench's test "readies
low from the moment arst_n falls" fails under Verilator 5.046, which skips an
asynchronous clear while another process waits on the pin; tests/simulator
shows the fault in 20 lines (Icarus clears the flop), and the unit bench
reports that test as MISS while the fault stands. The read-latency bench
(tests/latency) measures 15 mclk cycles at both widths against the bound of 11
and reports MISS. Review finding E3 (interface, a clear cut by `rrst_n`) has no
bench case. The DFI unit bench's `test=drain` fails on 7 of 30 further seeds
(101 to 130) with the sequencers of release 1.2 and 1.3 alike, on "idle with 0
beats and 1 writes owed" in its first drain; the cause is not traced. The DFI
unit bench holds `m_drain_hold` low, so the hold of an mclk reset's drain is
tested only in the top-level testbench.

**RTL freeze** was declared at commit a52a10c and the outline, 2883.3 x 1822.4
um, fixed with it. Releases 1.3 and 1.4 change rtl/ for the reasons named in
their commits (the faults of the sequencer and the resets), and keep the
outline.

## Releases

| release | flow commit | run | sign-off command's verdict | mclk insertion / skew (clock report, ss, late derate) |
|---|---|---|---|---|
| 1.0 | d6b9ba8 | signoff-9 | SIGNOFF PASS, 29 passed | 3.560 / 0.448 ns, over the 3.5 ns target |
| 1.1 | 37431a4 | signoff-18 | SIGNOFF PASS, 29 passed | 3.456 / 0.509 ns, within the target |
| 1.2 | e25f6e3 | signoff-19 | SIGNOFF PASS, 29 and 30 (ECO 1) passed; clock report miss | 3.463 / 0.514 ns, within the target |
| 1.3 | 932ddcf | signoff-20 | SIGNOFF FAIL, 28 passed, `rtl` failed; clock report miss | 3.456 / 0.630 ns, skew over the 0.6 ns target |
| 1.4 | 80343dc | signoff-21 | SIGNOFF PASS, 29 passed | 3.459 / 0.482 ns, within the targets |
| 1.5 | 7b669dc | signoff-22 | SIGNOFF PASS, 29 passed | 3.510 / 0.544 ns, insertion over the 3.5 ns target |
| 1.6 | 422c2ee | signoff-23 | SIGNOFF PASS, 29 passed | 3.459 / 0.494 ns, within the targets |

The verdict column gives the sign-off command's verdict alone; whether the
current release is signed off is stated under Sign-off status above.

Release 1.6 is release 1.5 laid out again with the ECO round's clock sizing
mended (above; runs/release-1.6.rst). Release 1.5 was a new layout of release
1.4's RTL with the antenna mend (runs/release-1.5.rst), whose mclk insertion
missed the specification's 3.5 ns. Release 1.4 was a new layout of the RTL
with mends of its own (runs/release-1.4.rst), whose GDS breaks the antenna
rule on 20 nets. Release 1.3 was a new layout of the RTL with release 1.2's
error record in rtl/ and tb/ and its own mends, whose layout sign-off's
comparison with the RTL did not accept (runs/release-1.3.rst). Release 1.2 was
release 1.1's layout with ECO 1, made on the released database, with SIGNOFF
PASS and a clock report miss; its scripts and patches stay in the tree and run
at commit f0964b5 (Use, below). Release 1.1's figures are in
runs/release-1.1.rst and runs/signoff-18.rst, and release 1.2's in
runs/release-1.2.rst.

Release 1.0 met sign-off's locked limits but missed the specification's mclk
insertion by 0.06 ns, and its figures held for one build only: the same commit,
rebuilt, placed differently and routed to 3.749 ns. Between releases 1.0 and 1.1:

- Synthesis is repeatable. `splitnets` added wires in the order of their
  pointers, and the numbering after it followed; a `sort` after it fixed that,
  and two fresh clones now build the same netlist and the same databases at one
  thread count (runs/repeatable-build.rst). `make signoff` writes the SHA-256
  of each stage's files into build/iecc/checksums.txt.
- The 20 latest mclk sinks before the balance were tabulated on a repeatable
  placement (runs/clock-sinks.rst). They were the DFI and decoder-input
  flip-flops 1.26 mm east of the hub, behind the heaviest root and trunk, not
  the SRAMs in the south-west corner. The mclk tree now has five roots, trunks
  cut at 0.35 pF and the hub halfway between the middle of its sinks and the
  select mux, a relief step splits the slowest driver on the latest path before
  the balance, and the mclk pin moved to the west end of the north gap. The
  south row and the macro orientations stay: moving the row and turning the
  macros were ruled out by the table and one trial.
- The outline is set in the floorplan script instead of following the
  synthesized area, which the new netlist would have shrunk by 1.9 x 2.7 um.
- The ECO round extracts each corner with the kit's rules (maximum at the slow
  corner, minimum at the fast one) and the typical corner with the flow's
  rules, on which the clock report and sign-off read the clock-pin slew; it
  lists slew and load misses after the antenna diodes, buffers loads still over
  the slew limit at the slow corner, undoes a clock skew round that gains
  nothing, and routes again after DRT-1231. One late-arrival procedure serves
  the tree stage, the ECO and the clock report.

Open in the flow:

- Where antenna diodes take a net over its slew or load limit, release 1.1's
  ECO round lists the miss after the last extraction but does not repair it
  with a jumper or a buffer; sign-off's electrical check then fails. The
  functional ECO repairs its new nets ahead of the route with 50% margins,
  which covered the diodes in ECO 1, and fails on any miss after the route;
  it has no repair after the route either.
- The tree-stage figure of one placement does not carry over to another: three
  placements of the new tree plan gave 3.384, 3.408 and 3.479 ns before the
  balance (runs tree-11, signoff-18 and tree-12), and routing added 0.05 ns in
  signoff-18. The aim of 3.35 ns routed was not reached.
- A first ECO trial stopped once in its open-net check on a Tcl error
  (`invalid command name "getId]"`) that did not repeat in five later runs of
  the same code (run eco-7), and an ECO 1 trial once on `invalid command name
  "ITerms]"` in a loop over every instance (run eco1-2). The cause is not
  known; the functional ECO walks only its new cells there.
- The router of an ECO takes the clock trunks up and routes leaf nets beside
  the change again, so a frozen clock tree still moves by a few picoseconds
  (ECO 1: mclk 3.456 to 3.463 ns, one leaf gate to 0.154 ns of slew).
- The tree is balanced on placement estimates, and some trunk and branch
  nets route lighter than estimated, so their sinks arrive early once
  extracted (0.35 ns early for a check-line SRAM's read clock on release 1.3).
  The ECO round pads such clock nets, but only where every load of the net is
  early; an early flop that shares its leaf gate with a later one stays early.
  Routing also adds to the tree stage's latest sink: 0.09 ns on release 1.3
  (3.366 to 3.456 ns), 0.12 ns on the unreleased build of 40375df (run
  rtl13-2), 0.05 ns (3.407 to 3.459 ns) on release 1.4, 0.10 ns (3.407 to
  3.510 ns) on release 1.5 and 0.05 ns (3.407 to 3.459 ns) on release 1.6.
- The ECO round judges a clock growth on the wires as routed before it. A
  larger cell with room in its row moves by at most its growth, but one
  without room is moved by legalisation and routed again, which the estimate
  does not see; such a growth is kept only where its sinks arrive 0.15 ns or
  more before the domain's latest, a margin of about twice the 0.08 ns that
  one such move cost on release 1.5 (runs/eco-14.rst). A slew growth that the
  rule undoes leaves its pin over the round's 0.140 ns aim; none was undone
  on release 1.6.
- The global route's overflow depends on the placement: release 1.4's first
  placement kept 13 overflows at two SRAM pins at the adjustments that had
  routed every earlier release, and the repair after it did not end (run
  rel14-1). The flow has no step that clears an overflow at a macro pin other
  than the adjustments.

Hand-off views, built by `make handoff` under build/iecc/handoff/ from the
routed database, and read back by `make handoff-check` (120 passed, 0 failed on signoff-23):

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
| tests/ | unit benches of the codec, AXI side, sequencer, request path, clock controller, ring, reset control and the read latency; BCH vectors in tests/cases/; tests/simulator, a check of the simulator's asynchronous clear; tests/occ_gate, the controller bench on the routed netlist with SDF; tests/antenna, the GDS antenna check's own test |
| model/ | the BCH reference model (bch.py) and the two Murphi models |
| flow/ | the flow's Tcl library and stage scripts; constraints by mode in flow/constraints/; flow/eco_function.tcl, eco_procs.tcl and eco_fill.tcl, the functional ECO on a release's routed database |
| eco/ | functional ECOs: ECO 1's RTL, testbench and unit-bench patches and make file (eco/eco1.mk), which run at commit f0964b5 only |
| scripts/ | the project's own checks (clock-tree report, floorplan rules, scan shift, hand-off view check, setup report, GDS antenna check), the generators of the size and pin tables, and the ECO's netlist comparison (eco_cones.py) and patched copy (eco_source.sh) |
| signoff/ | the release's sign-off configuration (iecc.toml), the block's shared entries (iecc_block.toml), ECO 1's configuration (iecc_eco1.toml, used at f0964b5), the pending list and the specification's locked limits |
| doc/ | the specification, interface, integration and test chapters, unit contracts, design review and models |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed EDA tools (Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Rumur for `make model`), the
sky130A kit with sky130_fd_sc_hd and its SRAM macros under `$PDK_ROOT`, and the
machine's `signoff` command, which is the project's sign-off; what a release
needs beside its verdict to be signed off is stated once, under Sign-off status
above. Its antenna check judges the routed wires by the
database's LEF values, and sees an SRAM only through its LEF; `make
antenna-gds`, the project's own check, reads the SRAMs' and cells' own layout
in the GDS beside it.

## Use

The test command is:

    make ci

It runs, in order: `signoff run signoff/iecc.toml --only lock,design,bench,mutants,coverage`
(the testbench on the RTL, its mutants and its line and branch coverage), the
unit benches, the GDS antenna check's own test (`make antenna-test`), the flow through global placement with the flow checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies) and the floorplan rules, and `signoff run --early` on the
placed database.

`make signoff` builds the release from the checkout to GDS under build/iecc/
(synthesis, floorplan, placement with scan, clock trees, hold repair in each
mode, global and detailed routing, the ECO round on the routed database, fill
and GDS), and writes the SHA-256 of each stage's files into
build/iecc/checksums.txt. It then runs the whole `signoff run signoff/iecc.toml`
and the project's own checks of that layout, four at a time, listed in
build/iecc/own_checks.txt. `SIGNOFF_ARGS=--record` writes the run's figures to
runs/signoff.csv:

| check | target | what it does |
|---|---|---|
| unit benches | `make units` | the eight unit benches |
| scan shift | `make scan-final` | flushes a pattern through every chain of the routed netlist |
| four-state reset | `make fourstate` | the routed netlist in Icarus from an unknown state; no control output may be unknown after reset |
| clock trees | `make clock-final` | insertion, skew and clock-network slew at every corner in every mode, on extracted wires |
| floorplan rules | `make rules-final` | utilization, keep-outs, pins, layers, scan and chain rules on the routed database |
| clock controllers | `make occ-gate` | the controller bench on the routed netlist with SDF at the slow and fast corners |
| hand-off views | `make views-check` | builds the views of the build's layout and reads each back against the DEF, the netlist and the block's own timing |
| setup report | `make setup-report` | worst setup slack of each clock, mode and corner from sign-off's path reports |
| GDS antenna | `make antenna-gds` | the antenna rule on the streamed GDS with the cells' and SRAMs' own layout, each metal with the conductors up to it (scripts/gds_antenna.py); the findings in build/iecc/reports/gds_antenna.json |

A functional ECO is made as the specification's ECO rule says: `make ECO=NAME`
applies the patches of eco/NAME/ to a copy of the RTL, testbench and unit
benches under build/iecc_NAME/, synthesises the copy with the release's
synthesis script, finds the registers whose next state changed
(scripts/eco_cones.py), and runs flow/eco_function.tcl on the release's routed
database, which copies their new cones into the layout, removes the gates left
without a load, repairs and routes the new nets, and fails on an open net or on
any slew or load miss. ECOS in the Makefile lists the ECOs that `make signoff`
builds and signs off beside the release; it is empty, since the release is laid
out from its own RTL. ECO 1 (the error record of release 1.2) runs at commit
f0964b5, on release 1.1's database; its change is part of rtl/ and tb/ since
release 1.3, so its patches no longer apply.

The ECO round (`make eco`, flow/eco.tcl) repairs slew, load, setup and hold on
the routed database's extracted wires, grows clock drivers whose pins slew over
the limit or whose sinks arrive late, judges each such growth on its own and
undoes it where the driver's own sinks come no earlier (for the late sinks) or
where the larger cell has no room in its row and its sinks arrive within 0.15 ns
of their domain's latest, pads clock nets whose sinks all arrive
more than 0.5 ns before their domain's latest, legalises only the changed cells,
routes their nets and the clock trunks again, and fails on any open net
(runs/eco-3.rst, runs/release-1.4.rst, runs/eco-14.rst).

Other targets: `make place`, `make cts`, `make grt` and `make route` build the
stages up to one (databases under build/iecc/), `make clock-report` measures
the tree after the tree stage, `make scan-sim` shifts a pattern through the
placed netlist, `make picture` draws runs/layout.png, `make handoff` builds the
hand-off views of the released layout under build/iecc/handoff/ and
`make handoff-check` reads them back, `make model` runs the
two Murphi models (outside CI), and `make units` runs the unit benches. Every
stage reruns only when the content of its inputs changes. Detailed routing
starts only when the global route has no overflow.
