Release 1.0
===========

Release 1.0 is the database of run signoff-8 (runs/signoff-8.rst): every stage to
detailed routing from the fresh clone of c312162 (signoff-6), the ECO round of
f8497e6, finish and GDS. The release commit carries the same flow, with the
records and documents of these runs. A ``make signoff`` from a fresh clone of
the release commit was not run.

Sign-off with the release bars
------------------------------

``signoff run signoff/iecc.toml --release -j 6 --out build/signoff/release`` ran
on signoff-8's build, beside the run without the bars::


    FAIL  clocks       24 of 27 items passed, 1481 s
        fail slew/func/tt_025C_1v80: 163.71 ps (at most 150), u_aclk_occ.u_gate_hold/GATE_N; 38 of 15562 pins over
    SIGNOFF FAIL iecc (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults

With the release bars nothing may stay open, so the clock-pin slew under its
pending row fails the run. The 29 other checks passed, the record check among
them.

Hand-off views
--------------

``make handoff`` built the views under build/iecc/handoff/ from signoff-8's
routed database, and ``make handoff-check`` read them back::

    handoff check: 120 passed, 0 failed

========================================  ===========
file                                      bytes
========================================  ===========
iecc.gds                                  209,012,120
iecc.lef                                  83,406
iecc.v                                    14,834,251
iecc_physical.v                           47,065,527
iecc_ss_100C_1v60.spef                    105,020,440
iecc_tt_025C_1v80.spef                    103,903,058
iecc_ff_n40C_1v95.spef                    103,143,716
iecc_func.sdc                             225,460
iecc_shift.sdc                            239,160
iecc_capture.sdc                          225,712
iecc_func_{ss,tt,ff}.lib                  361,082 to 361,142
iecc_shift_{ss,tt,ff}.lib                 379,660 to 379,666
iecc_capture_{ss,tt,ff}.lib               375,839 to 375,885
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

``make occ-gate`` ran the clock controllers' bench on signoff-8's routed netlist
with SDF written by OpenSTA at the slow and fast corners::

    ss_100C_1v60: 0 SDF errors, 48 SDF warnings
    mclk_core: narrowest high 6.290 ns and low 5.710 ns, functional 6.290 and 5.710 ns, half period 6.000 ns
    aclk_core: narrowest high 6.953 ns and low 6.381 ns, functional 6.953 and 6.381 ns, half period 6.667 ns
    latest select change after a pin edge: mclk 76.721 ns, aclk 84.878 ns
    PASS ss_100C_1v60: 2530 passed, 0 failed
    PASS ff_n40C_1v95: 2530 passed, 0 failed

Every capture gave exactly two pulses in the named domain and none in the other.
Icarus runs no timing checks (the 48 SDF warnings a corner are the TIMINGCHECK
entries it skips), only the controllers' cone carries SDF delays, and the
typical corner was not run. The low phase at the controllers' outputs is
shorter than half a period (5.710 ns against 6.000 for mclk at the slow corner),
by the difference of the rise and fall delays of the path; the free-running
clock has the same phase, and no capture pulse was narrower, so the requirement
is read as no pulse narrower than the functional clock's (test chapter).

Open
----

The design is not signed off. The miss under an open row is clock-pin slew at
the typical corner (163.7 ps against 150 at 38 pins); the project's clock report
also fails on mclk insertion (3.623 ns against 3.5) and on clock-pin slew at 20
mclk and 7 aclk register pins (0.157 and 0.151 ns).
