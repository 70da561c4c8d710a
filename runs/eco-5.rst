Run eco-5: the ECO stage of d6b9ba8 on signoff-6's routed database
==================================================================

The ECO stage of commit d6b9ba8 (``flow/eco.tcl``: the clock-pin slew step at the
typical corner from run eco-4, the skew rounds of signoff-8, the clock nets
released before the antenna repair) ran on the routed database of signoff-6
(``eco_input.odb`` and ``final.spef``) in a scratch folder, with 8 threads, in
22 min. The project's clock report (``scripts/clock_tree_report.tcl``) then ran on
its output in func mode at the slow and typical corners and in shift mode at the
typical corner. Sign-off was not run on it; the release run of that commit
(signoff-9) rebuilds the same database from a fresh clone.

The stage's lines::

    slew round 0: 303 clock pins over 0.140 ns at the typical corner, 86 drivers, 86 grown
    slew round 1: 0 clock pins over 0.140 ns at the typical corner, 0 drivers, 0 grown
    mclk round 0: earliest 3.045 ns, latest 3.657 ns, 3 drivers grown
    mclk round 1: earliest 3.045 ns, latest 3.648 ns, 3 drivers grown
    mclk round 2: earliest 3.045 ns, latest 3.508 ns, 0 drivers grown
    cells added, moved or resized: 90, locked around legalisation: 76789
    [INFO ANT-0002] Found 3 net violations.
    [INFO GRT-0015] Inserted 9 diodes.
    [INFO ANT-0002] Found 0 net violations.
    open nets: 0
    after the repair: 0 slew and 0 load misses

The route of the 90 resized cells left three antenna nets; with the clock nets
released, the repair put 9 diodes on them and the next route closed them.

==================================================  ===============  ===============
figure (project's clock report, extracted)          signoff-8        eco-5
==================================================  ===============  ===============
clock-pin slew, typical, func: worst, pins over     0.157 ns, 20     0.141 ns, 0
0.150 ns (mclk)
aclk, typical: worst, pins over                     0.151 ns, 7      0.140 ns, 0
sclk in shift, typical: worst, pins over            0.157 ns, 27     0.141 ns, 0
mclk insertion, slow                                3.623 ns         3.624 ns
mclk skew, slow                                     0.477 ns         0.478 ns
aclk insertion and skew, slow                       3.037, 0.246 ns  3.032, 0.233 ns
rclk insertion and skew, slow                       2.414, 0.253 ns  2.400, 0.239 ns
mclk worst setup slack, slow (stage's figure)       0.365 ns         0.362 ns
worst hold slack, fast (stage's figure)             0.038 ns         0.061 ns
==================================================  ===============  ===============

On the stage's own extraction, read at the typical corner, the worst clock pin
after the stage is 0.141 ns (``u_request_queue.u_check_buffer.tags[57][*]``,
behind an ``sdlclkp_2``) and no pin is over 0.150 ns. The mclk insertion stays a
miss.
