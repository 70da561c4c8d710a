Release 1.0
===========

Release 1.0 is commit d6b9ba8 and the database of run signoff-9
(runs/signoff-9.rst): ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh
clone of that commit, in a folder whose parent holds the shared lock, with
build/ empty at the start. It built every stage from synthesis to GDS, ran the
whole sign-off command (SIGNOFF PASS, 29 checks passed) and then the project's
own checks. The commits after d6b9ba8 add run records, pictures and documents
only.

Sign-off with the release bars
------------------------------

``signoff run signoff/iecc.toml --release -j 6 --out build/signoff/release`` ran
on signoff-9's build, after the run without the bars::

    PASS  clocks       27 of 27 items passed, 1537 s
    PASS  drc          3 of 3 items passed, 2328 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iecc: 30 passed; not applicable: frozen, rebuilt, levels, faults

With the release bars nothing may be open, and nothing was. The record check,
not applicable in the run that writes runs/signoff.csv, compared 17 figures of
the build with the record and passed. The run shared the machine with the own
checks of signoff-9, so its times are longer than the first run's.

Hand-off views
--------------

``make handoff`` built the views under build/iecc/handoff/ from signoff-9's
routed database, and ``make handoff-check`` read them back, as the last but one
of the own checks of the run::

    handoff check: 120 passed, 0 failed

========================================  ===========
file                                      bytes
========================================  ===========
iecc.gds                                  209,224,624
iecc.lef                                  83,406
iecc.v                                    14,847,594
iecc_physical.v                           47,099,509
iecc_ss_100C_1v60.spef                    104,773,070
iecc_tt_025C_1v80.spef                    103,666,192
iecc_ff_n40C_1v95.spef                    102,930,889
iecc_func.sdc                             219,878
iecc_shift.sdc                            224,550
iecc_capture.sdc                          220,130
iecc_func_{ss,tt,ff}.lib                  361,087 to 361,136
iecc_shift_{ss,tt,ff}.lib                 379,659 to 379,662
iecc_capture_{ss,tt,ff}.lib               375,844 to 375,880
iecc_scan.json                            794,142
========================================  ===========

The check compares the LEF and the GDS with the DEF (size, pin names, layers
and shapes), reads each Liberty model with OpenSTA and Yosys against the
netlist's 494 ports, compares 81 arcs of named DFI and AXI port paths with the
block's own timing in the same mode and corner within 2 ps (largest difference
0.48 ps on signoff-4's database), checks that every SPEF annotates its nets,
and compares the scan description with the chains that the scan shift
simulation flushes. On a LEF with the aclk pin moved by 10 um it fails::

    FAIL lef pin layers, shapes and directions as in the DEF (east met3 159, north met2 75, west met3 260, within met5 2)
    aclk: LEF [('met3', (0, 922070, 1000, 922370))], DEF [('met3', (0, 912070, 1000, 912370))]
    handoff check: 3 passed, 1 failed

Clock controllers on the routed netlist
---------------------------------------

``make occ-gate`` ran the clock controllers' bench on signoff-9's routed netlist
with SDF written by OpenSTA at the slow and fast corners, as one of the run's own
checks::

    ss_100C_1v60: 0 SDF errors, 48 SDF warnings
    mclk_core: narrowest high 6.287 ns and low 5.713 ns, functional 6.287 and 5.713 ns, half period 6.000 ns
    aclk_core: narrowest high 6.954 ns and low 6.380 ns, functional 6.954 and 6.380 ns, half period 6.667 ns
    latest select change after a pin edge: mclk 76.712 ns, aclk 84.845 ns
    PASS ss_100C_1v60: 2530 passed, 0 failed
    PASS ff_n40C_1v95: 2530 passed, 0 failed

Every capture gave exactly two pulses in the named domain and none in the other.
Icarus runs no timing checks (the 48 SDF warnings a corner are the TIMINGCHECK
entries it skips), only the controllers' cone carries SDF delays, and the
typical corner was not run. The low phase at the controllers' outputs is
shorter than half a period (5.713 ns against 6.000 for mclk at the slow corner),
by the difference of the rise and fall delays of the path; the free-running
clock has the same phase, and no capture pulse was narrower, so the requirement
is read as no pulse narrower than the functional clock's (test chapter).

Open
----

Sign-off has nothing open. The project's clock report fails on mclk insertion,
3.560 ns at the slow corner with the late derate against the specification's
3.5 ns (skew 0.448 ns, within 0.6), which stays in signoff/pending as the
project's own row ``clock-final``. The AXI unit bench keeps its listed miss
under Verilator (README).

After the release
-----------------

Commit 17ade58 adds two checks to the testbench, which catch mutants 13 and 95
(runs/mutants.rst). The testbench passed with them in
``signoff run signoff/iecc.toml --only lock,design,bench`` (18 of 18 items) and
in the sign-off run of signoff-14, whose mutants check reported 90% of all
mutants and 95% of the control mutants caught. The flow was changed for a new
clock entry and put back to d6b9ba8's after its release run, signoff-14,
failed sign-off on slew and routed to a later mclk insertion than signoff-9
(runs/signoff-14.rst). Release 1.0 is still signoff-9.
