Clock entry and tree balance (runs clock-entry-1 to -7)
=======================================================

Sign-off of signoff-5 failed ``port_buffers`` on aclk, mclk and sclk, ``tree/func``
on the controllers' six latches hanging on the aclk and mclk pins, 27 slew misses
on the unbuffered sclk net, and clock-pin slew at the controllers' flops behind a
``clkdlybuf4s50_2``. The project's clock report on extracted wires gave mclk an
insertion of 3.478 ns and a skew of 0.849 ns at the slow corner (limits 3.5 and
0.6). These trials rebuilt the tree stage from the placed database of signoff-4,
at 4 or 8 threads, and were judged with the project's clock report on placement
parasitics (``STAGE=cts``), slow corner with the late derate unless noted.

The earliest routed mclk sink of signoff-5, ``wdb_wr_data[58]``, hangs from a
branch inverter with one tap (``clock_mclk_branch_2``, clkinv_4, 5 fF), a tap
with one leaf gate and a leaf gate with one flop. Its stages came out 0.28 ns
faster on extracted wires than on the placement estimate, mostly on the trunk
net above it (0.369 pF estimated, 0.250 pF extracted), while the latest path
(``entry_wdata[1][20]``) came out 0.07 ns slower. The balance step only takes
drivers smaller, so a light branch stays early once its drivers reach the
smallest size.

Pin buffer
----------

A clock buffer at the mclk pin, measured on signoff-4's tree database:

=============  ===================
pin buffer     latest mclk sink
=============  ===================
none           3.458 ns
clkbuf_16      3.597 ns
clkbuf_8       3.612 ns
clkbuf_4       3.684 ns
buf_8          3.559 ns
=============  ===================

``clkbuf_16`` was kept at every clock pin (mclk, aclk, rclk, sclk). With it the
pin, the buffer, the controller's gate and its select take 0.97 ns on the latest
path against 0.83 ns before.

Attempts on the insertion
-------------------------

================  =============================================  ===============
run               change                                         latest mclk sink
================  =============================================  ===============
clock-entry-1     pin buffers, sclk tree, controller chain       3.585 ns
clock-entry-2     trunk loads 0.12/0.22/0.30 pF, five roots      3.715 ns
clock-entry-3     no tap level, branch load 0.30 pF              3.828 ns
clock-entry-4     no tap level, branch load 0.25 pF, four roots  3.772 ns
(on -1)           inverting select mux2i_4, roots clkinv_16      3.638 ns
(on -1)           inverting select mux2i_4, roots clkinv_8       3.575 ns
(on -1)           roots removed, select drives the trunks        4.628 ns
================  =============================================  ===============

Lighter trunk loads multiply the trunk inverters at the hub (11 to 32), whose
inputs (38 fF each) load the roots to 0.39 to 0.43 pF. Without taps, 107 branch
inverters load the roots to 0.61 pF. The inverting select is slow into the
inverters' inputs (0.52 ns of slew at its output with clkinv_16 roots), and the
select alone on the hub's 0.6 pF takes 1.22 ns. None of the three designs beats
the tree as built, so the tree keeps its levels and the insertion stays above
3.5 ns with the pin buffer. The per-stage figures are in the specification
(Clock tree).

Skew, slew and sclk
-------------------

================  ==========================================  ==========  =========  ==========
run               change                                      mclk ins.   mclk skew  slew (tt)
================  ==========================================  ==========  =========  ==========
clock-tree-5      tree of signoff-4                           3.413 ns    0.538 ns   0.143 ns
clock-entry-5     delay cell (clkdlybuf4s25_1) at early       3.882 ns    0.573 ns
                  leaves
clock-entry-6     clkbuf_2 at early leaves, taken out again   3.606 ns    0.283 ns   0.197 ns
                  where it overshoots
clock-entry-7     leaf gates over their load cut again        3.670 ns    0.283 ns   0.142 ns
================  ==========================================  ==========  =========  ==========

The delay cell takes 0.61 ns at the slow corner and overshot the target on 194
leaves, which then set the insertion. A ``clkbuf_2`` adds about 0.2 ns and is
removed where it would make its leaf the latest: 1,185 leaves took one or more in
clock-entry-7. In clock-entry-6 the leaf gate ``u_rrb0.g2`` drove a flop 240 um
from its other two on 0.07 pF (0.197 ns at the typical corner, limit 0.150); the
tree stage now cuts any leaf gate over 1.25 times its load limit again (two
clones).

sclk now runs from its pin buffer through one ``clkbuf_16`` at each select, with
three repeaters on the 2.5 mm to the aclk controller, and delay buffers in front
of the early chains. In clock-entry-7 the three domains' registers take sclk at
4.17, 4.39 and 4.29 ns in shift (mclk, aclk, rclk). The controllers' flops take
their clock from a ``clkbuf_4`` behind ``clkdlybuf4s25_2`` delay buffers, within
0.22 ns of their domain's mean.

clock-entry-7 at the tree stage: aclk 3.002 / 0.214 ns and rclk 2.386 / 0.170 ns
(insertion / skew), worst setup slack mclk +0.185 ns after the stage's repair. A
global route of clock-entry-5 (hold repair in the three modes, then the repair at
global routing) had no overflow and ended at mclk setup +0.098 ns and hold
+0.104 ns in functional mode. The routed figures are in the record of the
closing run.

Clock entry again (run clock-entry-8)
-------------------------------------

signoff-9 closed every sign-off check but left mclk's insertion at 3.560 ns on
the routed layout (3.536 ns at the tree stage), over the 3.5 ns of the
specification's targets. These trials rebuilt the trunks from signoff-9's
placed database (``placed.odb`` of that run, commit d6b9ba8) with 4
threads, stopped before the balance step, and read every mclk flop and SRAM
clock pin at the slow corner with the late derate on placement parasitics. The
balance step only slows early sinks down, so the latest sink before it is the
insertion that the tree stage ends with.

The latest path of signoff-9, routed, stage by stage::

     9    0.034    0.086    0.257    0.314 ^ mclk_pin_buffer/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.008    0.083    0.322    0.637 ^ u_mclk_occ.u_gate.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     3    0.027    0.118    0.341    0.979 ^ u_mclk_occ.u_select.u_mux/X (sky130_fd_sc_hd__mux2_8)
     4    0.271    0.422    0.516    1.496 ^ root_mclk_core_2/X (sky130_fd_sc_hd__clkbuf_16)
     3    0.326    0.372    0.461    2.002 v clock_mclk_trunk_9/Y (sky130_fd_sc_hd__clkinv_16)

The mux sits at the north edge beside the mclk pin, 660 um above the hub. Each
of the three roots drove that wire to four trunk inverters (0.28 to 0.32 pF,
0.43 ns of slew at the trunks' inputs), and root and trunk were the two slowest
stages (0.55 and 0.54 ns on average over all sinks). The pin buffer drives only
0.035 pF, where the library's ``buf_16`` takes 0.196 ns against 0.246 ns for
``clkbuf_16`` at the slow corner.

=====  ==================================================  ======  ======  ======
trial  change on the tree of d6b9ba8                       p50     p99     latest
=====  ==================================================  ======  ======  ======
E0     none                                                3.343   3.518   3.536
E1     buf_16 at the four clock pins                       3.334   3.498   3.516
E2     six mclk roots                                      3.289   3.451   3.469
E3     buf_16 roots                                        3.337   3.513   3.531
E5     E1 and E2                                           3.269   3.431   3.449
E10    E5, roots moved to the hub                          3.405   3.568   3.586
E11    E1, eight roots                                     3.284   3.484   3.503
E12    E1, three roots moved to the hub                    3.469   3.646   3.664
E13    E5, controller gate sdlclkp_1                       3.273   3.435   3.453
E14    E5, trunk load 0.35 pF (17 trunks)                  3.234   3.397   3.477
E15    E5, branch load 0.25 pF (31 branches)               3.277   3.435   3.475
=====  ==================================================  ======  ======  ======

Six roots carry one or two trunk inverters each (0.19 to 0.24 pF), and the
trunks then take 0.47 ns on average. The mux drives six root inputs and takes
0.40 ns against 0.34. With the roots at the hub the mux drives the long wire
itself and takes 0.63 ns. Eight roots slow the mux further. Lighter trunk or
branch loads tighten the spread below the 99th percentile, but the latest sink
then hangs from a single long trunk to the DFI flops at the east edge (E14) or
from a heavier trunk (E15). Commit b46423a takes E5: ``buf_16`` at the clock
pins and six mclk roots, 0.087 ns off the latest sink before balancing. The
routed figures are in the record of the release run.

Relief of the latest sinks (run clock-entry-9)
----------------------------------------------

Run signoff-10, a release run of b46423a from a fresh clone, stopped at global
routing. Its synthesis named and ordered the nets differently from signoff-9's,
so its placement differs. It built the tree of clock-entry-8 and reached the balance step
with the latest mclk sink at 3.537 ns, no better than signoff-9. On its placement
the trunks of b46423a, read as in clock-entry-8, gave::

    n 11760 min 3.015 p50 3.286 p90 3.45 p99 3.518 max 3.537

The latest sinks hung from ``clock_mclk_trunk_8``, which carried 1,739 of the
2,414 sinks over 3.4 ns, and from ``clock_mclk_branch_26`` (0.535 ns against a
median of 0.414 ns for the branches). The plan cuts each level to a load, so
the heaviest or longest trunk and branch of a placement set the insertion, and
the balance step then slows every other sink to it.

``flow/clock_relief.tcl`` runs before the balance. It takes the driver on the
latest sink's path whose delay is furthest over the median of its level, splits
it in two with its loads halved by location, and undoes the split where the
latest sink gains less than 2 ps. Its lines on that placement::

    mclk relief 0: splitting clock_mclk_branch_26 gains nothing (3.614 ns), undone
    mclk relief 1: clock_mclk_trunk_8 split, latest sink 3.537 to 3.512 ns
    mclk relief 2: clock_mclk_branch_11 split, latest sink 3.512 to 3.471 ns
    mclk relief 3: splitting clock_mclk_branch_27 gains nothing (3.511 ns), undone
    mclk relief 4: clock_mclk_trunk_10 split, latest sink 3.471 to 3.442 ns
    mclk relief 5: splitting clock_mclk_trunk_4 gains nothing (3.500 ns), undone
    mclk relief 6: splitting clock_mclk_tap_76 gains nothing (3.582 ns), undone
    mclk: 3 drivers split, latest sink 3.537 to 3.442 ns

==========================  ==========  ==========  ==========
placement, trunks           p50         p99         latest
==========================  ==========  ==========  ==========
signoff-9, b46423a          3.269       3.432       3.449
signoff-9, no split kept    -           -           3.450
signoff-10, b46423a         3.286       3.518       3.537
signoff-10, relief          3.293       3.411       3.442
==========================  ==========  ==========  ==========

The figures after relief were read again in a fresh session on the saved
database. A split branch or tap moves both halves to the middle of their loads
and adds a clkinv_16 input to the trunk above; where that slows the trunk's
other branches more than it helps, the split is undone. The relief stops at the
latest sink once every driver on its path has been tried, 0.04 ns above its goal
of 3.40 ns.

Entry at the hub, clones in place (run clock-entry-10)
------------------------------------------------------

Run signoff-11, a release run of 49c81ce from a fresh clone, was stopped during
detailed routing. Its placement put the hub at 1389, 1239 um and the latest
mclk sinks at the DFI write-data flops by the east edge (``u_dfi_port.g0``
under ``clock_mclk_branch_16``). The relief split one trunk (3.560 to 3.533 ns),
and the balance step then matched the tree to 3.557 ns::

    mclk relief 0: splitting clock_mclk_branch_16 gains nothing (3.691 ns), undone
    mclk relief 1: clock_mclk_trunk_7 split, latest sink 3.560 to 3.533 ns
    mclk relief 2: splitting clock_mclk_tap_145 gains nothing (3.542 ns), undone
    mclk: 2981 drivers taken smaller to match the latest sink at 3.557 ns

Two changes were tried on the placements of signoff-9 and signoff-11, read as
in clock-entry-8:

- mclk's gate, select and six roots moved beside the hub at the tree stage, so
  that the pin buffer drives the 660 um from the pin and the roots drive only
  the short wires to the trunk inverters;
- a split driver's clone placed beside it, where the relief of clock-entry-9
  moved both halves to the middle of their loads.

=================================  ==========  =====  =====  =====  =====  ======
trial                              placement   pin    gate   root   trunk  latest
=================================  ==========  =====  =====  =====  =====  ======
E5, mux at the pin                 signoff-9   0.290  0.318  0.502  0.471  3.449
E16, entry at the hub              signoff-9   0.401  0.425  0.369  0.362  3.410
H0, mux at the pin                 signoff-11  0.293  0.320  0.508  0.479  3.560
H1, entry at the hub               signoff-11  0.423  0.436  0.352  0.361  3.517
H2, H1 and relief, halves moved    signoff-11  -      -      -      -      3.483
H3, H1 and relief, clone in place  signoff-11  -      -      -      -      3.458
=================================  ==========  =====  =====  =====  =====  ======

Stage figures are means over all sinks in ns. The long wire costs the pin
buffer and the gate 0.24 ns together, mostly through the slew at the gate's
input, and saves the roots and trunks 0.25 ns. With its clone in place, a split
tap or branch adds a clkinv_16 or clkbuf_16 input on its driver's net without
lengthening that net, and more splits are kept: H3 split two trunks and two taps::

    mclk relief 1: clock_mclk_trunk_7 split, latest sink 3.517 to 3.483 ns
    mclk relief 2: clock_mclk_tap_145 split, latest sink 3.483 to 3.476 ns
    mclk relief 3: clock_mclk_tap_140 split, latest sink 3.476 to 3.464 ns
    mclk relief 6: clock_mclk_trunk_1 split, latest sink 3.464 to 3.458 ns

Both changes went into commit e3bb888, and its release run (signoff-12) was
stopped during global placement: a review of the change showed that the
controller's six latches, its ``or3`` and its second mux, which share the pin
buffer's net, would take their clock through the 660 um wire, about 0.13 pF at
the typical corner, where ``buf_16``'s table gives 0.149 to 0.180 ns of slew
against the 0.150 ns limit at their pins, and that no ECO step can grow a
``buf_16``. Two cures were read on signoff-11's placement with the relief:

==========================================================  ======  ======
trial                                                       before  after
                                                            relief  relief
==========================================================  ======  ======
H3, pin buffer drives the wire and the controller           3.517   3.458
H5, second ``buf_16`` on the pin drives the wire            3.541   3.483
H6, ``clkbuf_8`` beside the pin drives the controller       3.475   3.416
==========================================================  ======  ======

In H6 the pin buffer drives only the wire and the new buffer, and the eight
controller pins behind the ``clkbuf_8`` slew at 0.108 ns at the slow corner.
H5 puts a second buffer input on the port net and slows both buffers. Commit
b5e6693 takes H6 and gives the pin buffer's net the trunks' non-default rule.
Its release run, signoff-13, stopped at the tree stage on the legaliser's check::

    [WARNING DPL-0006] Site aligned check failed (8).
    [ERROR DPL-0033] detailed placement checks failed.

The gate, the select and the six roots had been held FIRM at the points where
they were put, off the site grid, so the legaliser left them there. Commit
2858043 leaves them PLACED, and the release run of that commit is signoff-14.

Stale estimates after the relief (run clock-entry-11)
-----------------------------------------------------

In the release run signoff-14 (commit 2858043) the relief brought the latest
mclk sink from 3.444 to 3.407 ns, and the balance step, which runs next in the
same session, then read the latest sink at 3.479 ns and matched the tree to it::

    mclk relief 1: clock_mclk_trunk_9 split, latest sink 3.444 to 3.407 ns
    mclk relief 4: splitting clock_mclk_trunk_11 gains nothing (3.407 ns), undone
    mclk: 1 drivers split, latest sink 3.444 to 3.407 ns
    mclk: 2975 drivers taken smaller to match the latest sink at 3.479 ns

The tree stage was run again on signoff-14's placement with 2 threads, up to
the end of the relief, and the latest sink was read twice::

    in session after relief: 3.479
    after a full estimate: 3.407

The relief estimates only the nets of the driver that it splits or joins
again, and a later split or undo leaves a net on parasitics that no longer
match it. A full ``estimate_parasitics -placement`` after the relief gives the
figure that the relief reported, so the balance step should start from one.
The same gap was smaller in signoff-11 (3.533 against 3.557 ns) and in the tree
stage run again on signoff-11's placement (3.484 against 3.493 ns). The fix was
found while signoff-14 was routing and is not in its commit: signoff-14 keeps
a tree balanced to 3.479 ns instead of 3.407 ns.

Outcome
-------

The release run of the new entry, signoff-14 (runs/signoff-14.rst), routed to
a latest mclk sink of 3.581 ns (earliest 3.000 ns), later than signoff-9's
3.560 ns, and failed sign-off's slew limit on one net loaded with antenna
diodes. The tree stage's gain of about 0.1 ns before balancing did not survive
the balance step's stale estimates (clock-entry-11), routing and the ECO round.
The flow was therefore put back to that of release 1.0 (commit d6b9ba8), and
these trials stand as records only.
