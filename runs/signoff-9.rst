Run signoff-9: the release run
==============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit
d6b9ba8 in /work/closing9, a folder whose parent holds the shared lock (the lock
check ran and passed), with build/ a link to an empty folder at the start. It
built every stage from synthesis to GDS, ran the whole sign-off command and then
the project's own checks. It started at 08:57, the sign-off verdict came at
11:44, and the own checks ended at 12:33: 3 h 36 min of wall clock, 11.2 GB of
peak memory. ``make`` exits 2, because one own check fails (below).

Verdict
-------

::

    PASS  electrical   28 of 28 items passed, 420 s
    PASS  slack        84 of 84 items passed, 425 s
    PASS  clocks       27 of 27 items passed, 903 s
    PASS  routing      6 of 6 items passed, 1133 s
    PASS  lvs          12 of 12 items passed, 1421 s
    PASS  gatesim      24 of 24 items passed, 1855 s
    PASS  drc          3 of 3 items passed, 2588 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iecc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed. The not-applicable ones: the configuration freezes nothing
and lists no rebuilt view, no macro is a hardened block, no fault is listed, and
the record check compares nothing on a run that writes the record. The sign-off
command's notes stand as it printed them: paths through the SRAMs are estimates
(their timing view is typical only), LVS and DRC take the SRAMs as black boxes,
DRC did not check density, power and IR drop rest on the SRAMs' stated power
(4 mW each), equivalence compared functional mode only, and six mutants
survived within the bar (86.7%).

The clock-pin slew that signoff-8 left open (163.7 ps at 38 pins) is 141.5 ps
at the worst pin here, so signoff/pending carries no sign-off row.

ECO round
---------

::

    before the repair: 0 slew and 0 load misses
    slew round 0: 274 clock pins over 0.140 ns at the typical corner, 75 drivers, 75 grown
    slew round 1: 0 clock pins over 0.140 ns at the typical corner, 0 drivers, 0 grown
    mclk round 0: earliest 3.008 ns, latest 3.460 ns, 0 drivers grown
    aclk round 0: earliest 2.823 ns, latest 3.060 ns, 0 drivers grown
    cells added, moved or resized: 75, locked around legalisation: 76850
    trunk nets routed again: 18
    [INFO ANT-0002] Found 3 net violations.
    [INFO GRT-0015] Inserted 14 diodes.
    [INFO ANT-0002] Found 0 net violations.
    open nets: 0
    after the repair: 0 slew and 0 load misses

Not the same layout as signoff-6
--------------------------------

The flow before the ECO is the same as signoff-6's (commit c312162; the later
commits change the ECO, the finish step, the hand-off targets and the
documents, and add one variable to flow/config.tcl), and both ran at 8 threads.
The layouts still differ: the synthesized netlist has the same cell counts
(``synth_stat.txt`` is equal) but its nets are named and ordered differently
(86,012 lines of ``diff`` on ``synth.v``), and from the global placement on the
runs part (the initial placement's residual differs at its first iteration; 555
tie cells against 562; 70,325 cells legalised at the tree stage against
70,379). The cause in synthesis was not traced. Figures of one run therefore do
not carry over to a rebuild exactly, and every figure of the release is this
run's.

Own checks
----------

::

    PASS units
    PASS scan-final
    PASS fourstate
    FAIL clock-final
    PASS rules-final
    PASS occ-gate
    PASS handoff-check
    PASS setup-report
    own checks: 1 failed

The clock report (``make clock-final``, every mode at every corner on
extracted wires) fails on one figure, twice (func and capture at the slow
corner)::

    FAIL mclk insertion 3.560 over 3.500
    PASS aclk insertion 3.142 skew 0.247 slew 0.237 network slew 0.353
    PASS rclk insertion 2.279 skew 0.220 slew 0.210 network slew 0.222
    PASS mclk insertion 1.960 skew 0.251 slew 0.141 network slew 0.301
    PASS aclk insertion 1.716 skew 0.132 slew 0.140 network slew 0.223
    PASS sclk insertion 4.674 skew 0.518 slew 0.240 network slew 0.509

The mclk insertion stays under the project's own pending row ``clock-final``
(signoff/pending). The controller bench on the routed netlist with SDF passed
2530 checks at each of the slow and fast corners, the hand-off check 120 with
none failed, and the scan shift simulation flushed all 16 chains.

Figures
-------

=====================================  =================  =================
figure                                 signoff-8          signoff-9
=====================================  =================  =================
verdict                                SIGNOFF OPEN       SIGNOFF PASS
clock-pin slew at tt (sign-off)        163.7 ps, 38 pins  141.5 ps, none over
mclk insertion (project's report, ss)  3.623 ns           3.560 ns
mclk skew (project's report, ss)       0.477 ns           0.448 ns
aclk insertion / skew                  3.037 / 0.246 ns   3.142 / 0.247 ns
rclk insertion / skew                  2.414 / 0.253 ns   2.279 / 0.220 ns
sclk in shift, insertion / skew        4.703 / 0.611 ns   4.674 / 0.518 ns
port skew (sign-off)                   0.397 ns           0.576 ns
worst setup to a register, mclk, ss    +0.044 ns          +0.175 ns
worst setup to a register, aclk, ss    +3.283 ns          +2.623 ns
hold at ff, func / shift / capture     +0.053 / +0.082 /  +0.058 / +0.104 /
                                       +0.056 ns          +0.104 ns
hold at ss, func / shift / capture     +0.229 / +0.203 /  +0.210 / +0.431 /
                                       +0.298 ns          +0.431 ns
placed cells                           76,889             76,945
utilization                            51.8%              51.9%
power with the workload                99.1 mW            98.7 mW
IR drop                                0.040%             0.040% (0.72 mV)
wire length                            3.977 m            3.954 m
=====================================  =================  =================

signoff-8's figures come from a database that was not rebuilt from a clean
checkout (runs/signoff-8.rst); signoff-9's from this run alone.
