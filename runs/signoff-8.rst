Run signoff-8: the release database
===================================

signoff-6's routed database (``final.odb`` of the fresh clone of c312162) went
through the ECO round of commit f8497e6 in a scratch folder at 6 threads, with
the stage's own extraction (``eco_extract.tcl``). A second build folder links
signoff-6's stages up to detailed routing and holds the ECO's outputs, with the
stage's stamp made by ``make``; a clone of f8497e6 beside the shared lock then ran
``make gds`` (finish and GDS), the sign-off command with ``--record``, and the own
checks, the own checks beside the sign-off command rather than after it. It is
not a clean-checkout run.

ECO round
---------

::

    before the repair: 0 slew and 0 load misses
    clock drivers grown for slew: 6
    mclk round 0: earliest 3.045 ns, latest 3.657 ns, 3 drivers grown
    mclk round 1: earliest 3.045 ns, latest 3.648 ns, 3 drivers grown
    mclk round 2: earliest 3.045 ns, latest 3.508 ns, 0 drivers grown
    open nets: 0
    after the repair: 0 slew and 0 load misses

The electrical repair no longer runs on a database without misses, so the
``clkbuf_1`` that broke a load limit in signoff-7 is not inserted. The round
took 20 minutes at 6 threads on a shared machine.

Verdict
-------

::

    OPEN  clocks       24 of 27 items passed, 772 s
        fail slew/func/tt_025C_1v80: 163.71 ps (at most 150), u_aclk_occ.u_gate_hold/GATE_N; 38 of 15562 pins over [open: ...]
    SIGNOFF OPEN iecc (not signed off): 28 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them electrical (no slew, load or fanout miss),
slack (setup and hold in every mode at every corner), antenna, routing, DRC, LVS,
IR drop, equivalence, crossings and gate-level simulation.

Own checks
----------

::

    PASS units
    PASS scan-final
    PASS fourstate
    FAIL clock-final
    PASS rules-final
    PASS handoff-check
    PASS occ-gate
    PASS setup-report

The clock report fails on mclk insertion (3.623 ns at the slow corner) and on
clock-pin slew at the typical corner (0.157 ns at 20 mclk pins, 0.151 ns at 7
aclk pins, 0.157 ns at 27 sclk pins in shift). The hand-off check gave 120
passed, 0 failed. The controller bench on the routed netlist gave 2530 passed at
each of the slow and fast corners (record of release 1.0).

=====================================  =================  =================
figure                                 signoff-6          signoff-8
=====================================  =================  =================
mclk insertion (project's report, ss)  3.816 ns           3.623 ns
mclk skew (project's report, ss)       0.669 ns           0.477 ns
aclk insertion / skew                  3.037 / 0.246 ns   3.037 / 0.246 ns
clock-pin slew at tt (sign-off)        176.6 ps, 56 pins  163.7 ps, 38 pins
worst setup, mclk at ss                +0.058 ns          +0.044 ns
worst hold (fast corner)               +0.053 ns          +0.053 ns
hold in shift at ff                    +0.060 ns          +0.082 ns
placed cells                           76,886             76,889
=====================================  =================  =================

The remaining clock-pin slew is worst at the aclk controller's select and gate
latches (``u_aclk_occ.u_gate_hold/GATE_N``), whose gate comes from the
controller's ``or3_1`` (``u_hold_or``); the ECO's clock step sizes only clock
buffers, inverters and clock gates, and leaves that cell alone. mclk's
insertion is 0.12 ns over the specification's 3.5 ns; the tree misses it by
0.17 ns already at the tree stage (record of the clock-entry runs).
