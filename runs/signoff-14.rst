Run signoff-14: a release run of the clock entry at the hub
===========================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a fresh clone of commit
2858043 in a folder whose parent holds the shared lock, with build/ a link to an
empty folder at the start. The commit carried the clock entry of runs
clock-entry-8 to -10: ``buf_16`` at the clock pins, mclk's gate, select and six
roots at the tree's hub with a ``clkbuf_8`` for the controller's latches beside
the pin, and the relief step before the balance. It started at 15:26; synthesis
to GDS took 1 h 29 min at 12 threads (detailed routing 47 min with its antenna
rounds). Its record in runs/signoff.csv was not committed, since the run is not
a release.

Tree stage
----------

::

    mclk relief 1: clock_mclk_trunk_9 split, latest sink 3.444 to 3.407 ns
    mclk relief 4: splitting clock_mclk_trunk_11 gains nothing (3.407 ns), undone
    mclk: 1 drivers split, latest sink 3.444 to 3.407 ns
    mclk: 2975 drivers taken smaller to match the latest sink at 3.479 ns
    mclk: 971 buffers ahead of early leaf gates

The balance read 3.479 ns where a full estimate gives the relief's 3.407 ns
(run clock-entry-11), and balanced the tree to that.

ECO round
---------

::

    slew round 0: 367 clock pins over 0.140 ns at the typical corner, 102 drivers, 102 grown
    mclk round 0: earliest 2.913 ns, latest 3.428 ns, 1 drivers grown
    mclk round 1: earliest 2.913 ns, latest 3.419 ns, 1 drivers grown
    mclk round 2: latest 3.457 ns, no gain on the round before; stopped
    open nets: 0
    after the repair: 0 slew and 0 load misses

The skew rounds stop when a round gains nothing, but keep that round's growth:
the last one left the latest sink 0.038 ns later in the stage's terms. The
stage reads one unscaled extraction at every corner, so it saw no slew miss
where sign-off, with the slow corner's maximum RC, found one (below).

Sign-off
--------

::

    FAIL  electrical   25 of 28 items passed, 357 s
            fail slew/func/ss_100C_1v60: 12 pins over; worst ANTENNA_3331/DIODE 1.022 ns (at most 1), ANTENNA_3329/DIODE 1.022 ns (at most 1)

The 12 pins are eleven antenna diodes and the load of ``net16955``, driven by
the repair buffer ``wire16957`` (``buf_16``). The detailed route's antenna
repair put 337 diodes into the layout in its first round. Every other check
that had reported when the flow was put back passed, bench and mutants with the
testbench of commit 17ade58 included (mutants: survivors 11, 18, 21 and 102).

Clock tree on the routed layout
-------------------------------

Read on the routed database with the project's method (extraction scaled by
1.10, slow corner, late derate, functional mode), before the run's own checks:

==========================  ===========  ===========
figure                      signoff-9    signoff-14
==========================  ===========  ===========
mclk latest sink            3.560 ns     3.581 ns
mclk earliest sink          3.112 ns     3.000 ns
mclk skew                   0.448 ns     0.581 ns
sinks over 3.5 ns           174          27
==========================  ===========  ===========

The latest four sinks (``u_rrb1.rd_data``) hang from a balance buffer that the
ECO's slew step grew to ``clkbuf_4``, below ``clock_mclk_tap_107`` (``clkbuf_8``)
and ``clock_mclk_branch_14``, which the balance had taken to ``clkinv_8``. The
99th percentile is 3.474 ns against 3.5 ns, so the entry moved the bulk of the
sinks earlier while the balance and the ECO left a few late ones.

Decision
--------

The run is not a release: it fails sign-off on slew and its insertion is later
than signoff-9's. The flow was put back to that of release 1.0 (commit
d6b9ba8), and the run's own checks were not waited for. What it showed is
listed as open in the README: the balance's stale estimates after the relief,
the ECO's skew round that keeps a growth that made the latest sink later, and
the ECO's unscaled extraction at the slow corner.
