Run signoff-23: the release run of 1.6
======================================

``make route THREADS=8`` built the stages up to the detailed route from 22:19
to 00:26 on a fresh clone of commit 4741cd7 in /work/rel7, a folder whose
parent holds the lock, with build/ a link to an empty folder. ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` then ran from 00:27 on the same clone
brought forward by fast-forward to 422c2ee, whose commits change flow/eco.tcl
and run records only, so make built the ECO round and every stage after it
again and left the earlier ones, whose inputs had not changed. The ECO round
ran from 00:27 to 00:57, the GDS was written at 00:58, the sign-off verdict
came at 01:52 and the own checks ended at 02:20.

Checksums
---------

build/iecc/checksums.txt, the first 16 hex digits::

    ae157a2ea3123a88  synth.v (releases 1.4 and 1.5)
    f3b94d06e6a2a014  placed.odb (release 1.5)
    88ccfe701c61972c  cts.odb (release 1.5)
    2888706be7bbad28  grt.odb (release 1.5)
    a3f2822a06d31289  final.odb (release 1.5)
    6181d475cabc3120  eco.odb and iecc.odb (run eco-14's eco.odb)
    b81849caaddd6eba  eco.def and iecc.def
    f564ca35a5adf237  iecc.v
    1d12ca99683b6965  iecc.gds

Stages
------

The stages up to the detailed route are release 1.5's, byte for byte: the tree
stage put mclk's latest sink at 3.407 ns, the global route's antenna repair
inserted 3375, 711 and 189 diodes and 374, 19 and 3 jumpers, and the detailed
route's three rounds of antenna repair left 19, 10 and 1 nets
(build/iecc/grt.log, build/iecc/route.log). The ECO round
(build/iecc/eco.log), whose database has the checksum of run eco-14's::

    slew round 0: 286 clock pins over 0.140 ns at the typical corner, 81 drivers, 81 grown
    mclk round 0: earliest 2.934 ns, latest 3.534 ns, 6 drivers grown
    mclk round 1: earliest 2.934 ns, latest 3.460 ns, 2 drivers grown
    mclk round 2: latest 3.460 ns, skew 0.526 ns, against 3.460 and 0.526 before; 2 drivers restored, stopped
    aclk round 0: earliest 2.689 ns, latest 3.008 ns, 0 drivers grown
    clock drivers grown: 87
    early clock nets padded: 3
    [INFO ANT-0002] Found 4 net violations.
    [INFO GRT-0015] Inserted 56 diodes.
    [INFO ANT-0002] Found 0 net violations.
    open nets: 0
    after the repair: 0 slew and 0 load misses

The lines of the growths it undid are in runs/eco-14.rst.

Sign-off
--------

Last line of build/iecc/signoff.log::

    SIGNOFF PASS iecc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The comparison with the RTL::

    PASS  rtl          7 of 7 items passed, 3235 s
            note: not a full proof: 24 of 47910 compare points rest on 20000 random cycles (u_decoder.u_berlekamp_massey.first[113], u_decoder.u_berlekamp_massey.first[115], u_decoder.u_berlekamp_massey.first[116] and 21 more)

From build/signoff/iecc/report.json: clock-pin slew at the typical corner
140.34 ps at ``u_r_fifo.entries[6][24]``, 0 of 15,703 pins over 150 ps; port
skew 0.161 ns on mclk, 0.102 ns on aclk and 0.632 ns on sclk in shift mode;
worst hold slack 0.045 ns (ff, capture); power 100.3 mW; IR drop 0.717 mV
(0.040%); 79,170 placed cells, 52.09% utilization; wire length 4.009 m.

Own checks
----------

build/iecc/own_checks.txt::

    PASS units (log build/iecc/own_units.log)
    PASS scan-final (log build/iecc/own_scan-final.log)
    PASS fourstate (log build/iecc/own_fourstate.log)
    PASS clock-final (log build/iecc/own_clock-final.log)
    PASS rules-final (log build/iecc/own_rules-final.log)
    PASS occ-gate (log build/iecc/own_occ-gate.log)
    PASS views-check (log build/iecc/own_views-check.log)
    PASS setup-report (log build/iecc/own_setup-report.log)
    PASS antenna-gds (log build/iecc/own_antenna-gds.log)
    own checks: 0 failed

The project's clock report at the slow corner (build/iecc/clock_final_func_slow.log)::

    mclk: 11901 sinks, 14 controller flops, 9 latches, 19438 network pins
      insertion 3.459 ns at u_wdb1.read_pending$_DFF_P_/CLK
      earliest  2.965 ns at u_request_queue.u_write_buffer.wdb_wr_data[38]$_DFF_P_/CLK
      skew      0.494 ns
    PASS mclk insertion 3.459 skew 0.494 slew 0.239 network slew 0.568
    PASS aclk insertion 3.004 skew 0.329 slew 0.237 network slew 0.326
    PASS rclk insertion 2.256 skew 0.192 slew 0.219 network slew 0.244

and in capture mode ``PASS mclk insertion 3.459 skew 0.494``.

The GDS antenna check (build/iecc/gds_antenna.log)::

    read build/iecc/iecc.gds: top iecc, 351612 instances, 267057 pin connections
    gate area 1124337.9 um2, poly-free diffusion 504033.7 um2
    li1: 0 violations, 0 pieces over the line, 92 s (extraction 22 s, check 55 s)
    met1: 0 violations, 0 pieces over the line, 111 s (extraction 47 s, check 50 s)
    met2: 0 violations, 0 pieces over the line, 145 s (extraction 88 s, check 43 s)
    met3: 0 violations, 0 pieces over the line, 133 s (extraction 92 s, check 25 s)
    met4: 0 violations, 0 pieces over the line, 166 s (extraction 120 s, check 30 s)
    met5: 0 violations, 0 pieces over the line, 211 s (extraction 154 s, check 33 s)
    888 s
    PASS: no antenna violation on li1,met1,met2,met3,met4,met5

Before and after
----------------

==========================================  ==================  ==================
figure                                      release 1.5         release 1.6
                                            (signoff-22)        (signoff-23)
==========================================  ==================  ==================
verdict                                     SIGNOFF PASS, 29    SIGNOFF PASS, 29
                                            passed              passed
own checks                                  8 of 9 pass         9 of 9 pass
mclk insertion / skew                       3.510 / 0.544 ns    3.459 / 0.494 ns
aclk insertion / skew                       3.004 / 0.329 ns    3.004 / 0.329 ns
rclk insertion / skew                       2.256 / 0.192 ns    2.256 / 0.192 ns
clock drivers grown by the ECO round        93                  87
clock nets padded by the ECO round          4                   3
antenna diodes                              5,223               5,219
clock-pin slew at tt (sign-off)             140.3 ps            140.3 ps
port skew, worst (sign-off)                 0.632 ns            0.632 ns
worst setup to a register, mclk / aclk, ss  +0.130 / +3.439 ns  +0.148 / +3.439 ns
hold at ff (worst)                          +0.045 ns           +0.045 ns
hold at ss, func / shift / capture          +0.356 / +0.277 /   +0.356 / +0.255 /
                                            +0.293 ns           +0.293 ns
placed cells                                79,175              79,170
utilization                                 52.1%               52.1%
power with the workload                     100.3 mW            100.3 mW
IR drop                                     0.040%              0.040%
wire length                                 4.010 m             4.009 m
==========================================  ==================  ==================
