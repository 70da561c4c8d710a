Release 1.1
===========

Release 1.1 is the flow and RTL of commit 37431a4 and the database of run
signoff-18 (runs/signoff-18.rst): ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
on a fresh clone in a folder whose parent holds the lock, with build/
empty at the start, whose ECO scripts were brought to 37431a4 during the run as
that record says. The commits after 37431a4 add run records, pictures and
documents only.

The sign-off command gave SIGNOFF PASS with 29 checks passed and none open,
and the project's eight own checks passed, the clock report with mclk at
3.456 ns and aclk at 3.068 ns of insertion among them. ``make signoff`` exited
0. signoff/pending is empty. ``signoff run --release`` was not run on this
build.

Against release 1.0
-------------------

Both columns are the release runs' own figures. The clock figures come from the
project's clock report on extracted wires at the slow corner with the late
derate, the others from the sign-off command and ``make setup-report``.

=====================================  =================  =================
figure                                 signoff-9 (1.0)    signoff-18 (1.1)
=====================================  =================  =================
verdict                                SIGNOFF PASS, 29   SIGNOFF PASS, 29
mclk insertion / skew                  3.560 / 0.448 ns   3.456 / 0.509 ns
aclk insertion / skew                  3.142 / 0.247 ns   3.068 / 0.270 ns
rclk insertion / skew                  2.279 / 0.220 ns   2.348 / 0.206 ns
sclk in shift, insertion / skew        4.674 / 0.518 ns   4.492 / 0.509 ns
clock-pin slew at tt (sign-off)        141.5 ps           144.7 ps
port skew, mclk at ss (sign-off)       not recorded       0.278 ns
port skew, worst (sign-off)            0.576 ns           0.515 ns (sclk)
worst setup to a register, mclk, ss    +0.175 ns          +0.386 ns
worst setup to a register, aclk, ss    +2.623 ns          +3.353 ns
hold at ff, func / shift / capture     +0.058 / +0.104 /  +0.066 / +0.066 /
                                       +0.104 ns          +0.066 ns
hold at ss, func / shift / capture     +0.210 / +0.431 /  +0.332 / +0.376 /
                                       +0.431 ns          +0.492 ns
cells at synthesis                     60,883             59,781
placed cells                           76,945             76,373
power with the workload                98.7 mW            99.3 mW
IR drop                                0.040%             0.040% (0.72 mV)
wire length                            3.954 m            3.985 m
=====================================  =================  =================


Between the two runs: the netlist is written in name order, so that the build
repeats (runs/repeatable-build.rst); the outline is set, not derived; the mclk
pin stands at the west end of the north gap; the mclk tree has five roots,
trunks of 0.35 pF, the hub halfway to the mux and the relief step
(runs/clock-sinks.rst); and the ECO extracts each corner on its own rules,
buffers loads left over the slow corner's slew limit, undoes a skew round that
gains nothing and routes again after DRT-1231. The RTL is unchanged (a52a10c).

Hand-off views
--------------

``make handoff`` built the views under build/iecc/handoff/ from signoff-18's
routed database, and ``make handoff-check`` read them back as one of the own
checks::

    handoff check: 120 passed, 0 failed

========================================  ===========
file                                      bytes
========================================  ===========
iecc.gds                                  208,331,262
iecc.lef                                  83,406
iecc.v                                    14,678,806
iecc_physical.v                           46,855,126
iecc_ss_100C_1v60.spef                    104,297,686
iecc_tt_025C_1v80.spef                    103,167,497
iecc_ff_n40C_1v95.spef                    102,397,658
iecc_func.sdc                             229,192
iecc_shift.sdc                            227,472
iecc_capture.sdc                          229,444
iecc_func_{ss,tt,ff}.lib                  361,050 to 361,138
iecc_shift_{ss,tt,ff}.lib                 379,659 to 379,664
iecc_capture_{ss,tt,ff}.lib               375,809 to 375,880
iecc_scan.json                            794,142
========================================  ===========

Runs of this release
--------------------

=============  ==========  ===================================================
run            commit      outcome
=============  ==========  ===================================================
det-1          c070ca7     synthesis compared command by command; ``sort`` fix
build-1        c070ca7     two clones equal through the tree stage
tree-1 to -12  c070ca7 +   tree-stage trials (runs/clock-sinks.rst)
floorplan-1    c070ca7     mclk pin at the gap's west end, old tree
signoff-15     c774138     stopped in synthesis: the centred south row of a
                           trial was committed by mistake
signoff-16     28625ee     stopped in global placement: the outline still
                           followed the netlist
signoff-17     e756a4f     routed, then its ECO stopped on DRT-1231
eco-7          trial       ECO per corner on signoff-9's database
eco-8          39d729b     ECO judged on nominal rules: one leaf at 0.57 ns
eco-9          32083a3     ECO on signoff-17's database; one slew miss left
signoff-18     37431a4     the release run
build-2 to -4  39d729b,    second clones, equal to signoff-18 through the
               32083a3,    tree stage
               37431a4
=============  ==========  ===================================================
