Run signoff-7: the closing build with the ECO round
===================================================

signoff-6's build was resumed at commit 79c0f9a, which puts the ECO round in
the chain and sizes the clock tree on the extracted wires. The ECO stage ran in
a scratch folder at 6 threads on signoff-6's routed database (``eco.tcl`` and
``eco_extract.tcl`` as committed), and its outputs were copied into the build
with a stamp made by ``make``. Finish, GDS, the sign-off command and the own
checks followed, the own checks beside the sign-off command. This is not a
clean-checkout run. The sign-off command was stopped after 23 checks, once its
result was clear, to free the machine for signoff-8; gatesim, mutants, rtl and
drc did not run, nor the hand-off and controller checks.

The ECO's clock step grew 6 drivers of clock pins over the slew limit and 6
drivers above late mclk sinks::

    clock drivers grown for slew: 6
    mclk round 0: earliest 3.045 ns, latest 3.657 ns, 3 drivers grown
    mclk round 1: earliest 3.045 ns, latest 3.648 ns, 3 drivers grown
    mclk round 2: earliest 3.045 ns, latest 3.508 ns, 0 drivers grown

Its electrical step found no miss at the limits, and then, with margins of 20%,
resized 2 cells and inserted a ``clkbuf_1`` (``wire18831``) whose net routed to
122 fF::

    FAIL  electrical   19 of 28 items passed
        fail slew/func/ss_100C_1v60: 3 pins over; worst place10375/A 2.233 ns (at most 1)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire18831/X 122.1 fF (at most 81.49)
    OPEN  clocks       24 of 27 items passed
        fail slew/func/tt_025C_1v80: 163.71 ps (at most 150), u_aclk_occ.u_gate_hold/GATE_N; 38 of 15562 pins over

Commit f8497e6 runs the electrical repair only where a limit is broken
(signoff-8). The remaining clock-pin slew is worst at the aclk controller's
select and gate latches, whose gate comes from the controller's ``or3_1``
(``u_hold_or``), a cell the ECO's clock step does not size.

=====================================  =================  =================
figure (project's clock report, ss)    signoff-6          signoff-7
=====================================  =================  =================
mclk insertion                         3.816 ns           3.622 ns
mclk skew                              0.669 ns           0.476 ns
mclk clock-pin slew at tt              0.177 ns           0.157 ns
pins over 0.150 ns at tt (mclk, aclk)  34, 11             20, 7
sign-off clock-pin slew at tt          176.6 ps           163.7 ps
sign-off pins over 150 ps              56                 38
aclk insertion / skew                  3.037 / 0.246 ns   3.038 / 0.246 ns
=====================================  =================  =================

Setup and hold met at every corner in every mode (``slack`` 84 of 84 items).
