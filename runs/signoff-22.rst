Run signoff-22: the release run of 1.5
======================================

The stages were built by ``make gds THREADS=8`` from 17:18 to 19:09 on a fresh
clone of commit 7b669dc in /work/rel6, a folder whose parent holds the lock,
with build/ a link to an empty folder. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` then ran from 19:58 on the same clone brought forward
by fast-forward to 229e9cd, whose later commits change only
scripts/gds_antenna.py. Its stamps were made again first and none changed, so
every stage had been built from the inputs of that commit, and make went on to
the checksums, the sign-off command and the own checks. The sign-off verdict
came at 20:44 and the own checks ended at 21:11. make signoff exits with an error, since one own
check fails.

Run antenna-base built commit e236b76 the same way beside it (from 16:58, in
/work/rel5), for release 1.4's layout (runs/release-1.5.rst).

Checksums
---------

build/iecc/checksums.txt, the first 16 hex digits::

    ae157a2ea3123a88  synth.v (release 1.4's)
    f3b94d06e6a2a014  placed.odb
    88ccfe701c61972c  cts.odb
    2888706be7bbad28  grt.odb
    a3f2822a06d31289  final.odb
    07c4cd9e910a0b0c  eco.odb and iecc.odb
    33e69b7e42c12937  eco.def and iecc.def
    cc4e404241445239  iecc.v
    2a1e8c9c29fa77eb  iecc.gds

Stages
------

Synthesis gave release 1.4's 61,765 cells, and the tree stage put mclk's
latest sink at 3.407 ns, as in release 1.4. The global route's antenna repair
(build/iecc/grt.log)::

    [INFO GRT-0012] Found 1322 antenna violations.
    [INFO GRT-0302] Inserted 374 jumpers for 343 nets.
    [INFO GRT-0012] Found 1003 antenna violations.
    [INFO GRT-0015] Inserted 3375 diodes.
    [INFO GRT-0012] Found 175 antenna violations.
    ...
    [INFO GRT-0015] Inserted 33 diodes.
    [INFO ANT-0002] Found 2 net violations.

The detailed route left 118 antenna nets, and its three rounds of repair left
19, 10 and 1 (build/iecc/route.log). The ECO round (build/iecc/eco.log)::

    slew round 0: 286 clock pins over 0.140 ns at the typical corner, 81 drivers, 81 grown
    mclk round 0: earliest 2.934 ns, latest 3.534 ns, 12 drivers grown
    mclk round 1: earliest 2.934 ns, latest 3.471 ns, 7 drivers grown
    mclk round 2: latest 3.486 ns, skew 0.552 ns, against 3.471 and 0.537 before; 7 drivers restored, stopped
    early clock nets padded: 4
    open nets: 0
    after the repair: 0 slew and 0 load misses
    [INFO ANT-0002] Found 4 net violations.
    [INFO GRT-0015] Inserted 60 diodes.
    [INFO ANT-0002] Found 0 net violations.

Sign-off
--------

Last line of build/iecc/signoff.log::

    SIGNOFF PASS iecc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its antenna check, on a database whose diode has no gate area::

    PASS  antenna      1 of 1 items passed, 389 s

The comparison with the RTL::

    PASS  rtl          7 of 7 items passed, 2788 s
            note: not a full proof: 24 of 47910 compare points rest on 20000 random cycles (u_decoder.u_berlekamp_massey.first[113], u_decoder.u_berlekamp_massey.first[115], u_decoder.u_berlekamp_massey.first[116] and 21 more)

Own checks
----------

build/iecc/own_checks.txt::

    PASS units (log build/iecc/own_units.log)
    PASS scan-final (log build/iecc/own_scan-final.log)
    PASS fourstate (log build/iecc/own_fourstate.log)
    FAIL clock-final (log build/iecc/own_clock-final.log)
    PASS rules-final (log build/iecc/own_rules-final.log)
    PASS occ-gate (log build/iecc/own_occ-gate.log)
    PASS views-check (log build/iecc/own_views-check.log)
    PASS setup-report (log build/iecc/own_setup-report.log)
    PASS antenna-gds (log build/iecc/own_antenna-gds.log)
    own checks: 1 failed

The GDS antenna check (build/iecc/gds_antenna.log)::

    read build/iecc/iecc.gds: top iecc, 351614 instances, 267063 pin connections
    gate area 1124328.2 um2, poly-free diffusion 504040.5 um2
    li1: 0 violations, 0 pieces over the line, 116 s (extraction 20 s, check 80 s)
    met1: 0 violations, 0 pieces over the line, 96 s (extraction 43 s, check 43 s)
    met2: 0 violations, 0 pieces over the line, 121 s (extraction 73 s, check 36 s)
    met3: 0 violations, 0 pieces over the line, 126 s (extraction 87 s, check 25 s)
    met4: 0 violations, 0 pieces over the line, 156 s (extraction 113 s, check 28 s)
    met5: 0 violations, 0 pieces over the line, 210 s (extraction 157 s, check 35 s)
    855 s
    PASS: no antenna violation on li1,met1,met2,met3,met4,met5

The clock report at the slow corner in func mode
(build/iecc/clock_final_func_slow.log)::

    mclk: 11901 sinks, 14 controller flops, 9 latches, 19440 network pins
      insertion 3.510 ns at u_decoder.u_chien.flip[43]$_DFF_P_/CLK
      earliest  2.967 ns at u_request_queue.u_write_buffer.wdb_wr_data[38]$_DFF_P_/CLK
      skew      0.544 ns
    FAIL mclk insertion 3.510 over 3.500

Arrivals on that sink's path at the slow corner, on extracted wires:

=====================================  =====================  =====================
pin                                    antenna-base           signoff-22
                                       (release 1.4)
=====================================  =====================  =====================
``clock_mclk_tap_131/X``               2.794 ns               2.809 ns
pad ``g4523_1_pad_1`` (clkbuf_2), X    3.056 ns               3.121 ns
leaf gate ``g4523_1``, GCLK            3.426 ns (sdlclkp_2)   3.509 ns (sdlclkp_4)
``flip[43]/CLK``                       3.426 ns               3.510 ns
=====================================  =====================  =====================

With the pad taken to clkbuf_4 on signoff-22's database, on the same wires,
the sink arrives at 3.523 ns.

Before and after
----------------

==========================================  ==================  ==================
figure                                      release 1.4         release 1.5
                                            (signoff-21)        (signoff-22)
==========================================  ==================  ==================
verdict                                     SIGNOFF PASS, 29    SIGNOFF PASS, 29
                                            passed              passed
GDS antenna check                           20 nets (run        none
                                            antenna-base)
antenna diodes                              3,902               5,223
mclk insertion / skew                       3.459 / 0.482 ns    3.510 / 0.544 ns
aclk insertion / skew                       2.997 / 0.330 ns    3.004 / 0.329 ns
rclk insertion / skew                       2.255 / 0.205 ns    2.256 / 0.192 ns
clock-pin slew at tt (sign-off)             140.8 ps            140.3 ps
port skew, worst (sign-off)                 0.671 ns            0.632 ns
worst setup to a register, mclk / aclk, ss  +0.120 / +3.449 ns  +0.130 / +3.439 ns
hold at ff (worst)                          +0.046 ns           +0.045 ns
hold at ss, func / shift / capture          +0.364 / +0.259 /   +0.356 / +0.277 /
                                            +0.295 ns           +0.293 ns
placed cells                                77,854              79,175
utilization                                 52.0%               52.1%
power with the workload                     100.2 mW            100.3 mW
IR drop                                     0.040%              0.040%
wire length                                 4.007 m             4.010 m
coverage, lines / branches                  99.0% / 98.0%       99.0% / 98.0%
mutants, all / control                      90% / 95%           90% / 95%
==========================================  ==================  ==================
