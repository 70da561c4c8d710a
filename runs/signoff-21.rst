Run signoff-21: the release run of 1.4
======================================

The stages were built by ``make gds THREADS=8`` from 06:05 to 09:12 on a fresh
clone of commit a75f1b2 in /work/rel4, a folder whose parent holds the lock,
with build/ a link to an empty folder. The clone was brought forward by
fast-forward while make ran, each time before the stage that the new commits
change:

* at 06:25 to a5c5e8f (the ECO round's pads inside the incremental route, and
  the retimed entry of sign-off), during placement;
* at 07:15 to 7a0a086 (the global route's adjustments). The global route of
  a75f1b2 had kept 13 overflows and its repair had not ended in 45 minutes
  (run rel14-1), so make was stopped and started again, and it rebuilt the
  hold and global-route stages;
* before the ECO stage to 80343dc (pads on every early clock net).

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran from 09:13 on a fresh
clone of 5d5fa39 with build/ linked to the same folder. Its stamps were made
again first and none changed, so every stage had been built from the inputs of
that commit, and make went on to the checksums, the sign-off command and the
own checks. The sign-off verdict came at 10:04 and the own checks ended at
10:38.

Checksums
---------

build/iecc/checksums.txt, the first 16 hex digits::

    ae157a2ea3123a88  synth.v
    5c9e2cf1050a748e  placed.odb
    bf77ed25353005e7  cts.odb
    6f70e485ae21d0dc  grt.odb
    4352313849c28f2a  final.odb
    5376d643d581846b  eco.odb and iecc.odb
    db20f170ead02156  eco.def and iecc.def
    8becc206d7c7fbf7  iecc.v
    5a25821dceaed346  iecc.gds

Stages
------

Synthesis gave 61,765 cells. The tree stage put mclk's latest sink at
3.407 ns before routing (build/iecc/cts.log)::

    mclk: 3027 drivers taken smaller to match the latest sink at 3.407 ns
    aclk: 835 drivers taken smaller to match the latest sink at 2.992 ns

Global routing ended without overflow after 23 extra iterations, with mclk at
-0.023 ns on one endpoint after its repair. The first detailed route left
antenna violations, which two rounds of repair cleared. The ECO round on the
routed database (build/iecc/eco.log)::

    slew round 0: 306 clock pins over 0.140 ns at the typical corner, 83 drivers, 83 grown
    mclk round 0: earliest 2.936 ns, latest 3.532 ns, 9 drivers grown
    mclk round 1: earliest 2.936 ns, latest 3.466 ns, 4 drivers grown
    mclk round 2: latest 3.471 ns, skew 0.536 ns, against 3.466 and 0.531 before; 4 drivers restored, stopped
    mclk: 4 sinks of u_rrb0.n0_2 from 2.944 ns, 0.522 ns before the latest, padded by eco_clock_pad_118782
    mclk: 3 sinks of u_rrb0.n0_3 from 2.936 ns, 0.530 ns before the latest, padded by eco_clock_pad_218783
    mclk: 2 sinks of u_rrb0.n0_4 from 2.963 ns, 0.504 ns before the latest, padded by eco_clock_pad_318784
    mclk: 3 sinks of u_rrb0.n0_1 from 2.937 ns, 0.529 ns before the latest, padded by eco_clock_pad_418785
    open nets: 0
    after the repair: 0 slew and 0 load misses
    mclk   worst  0.118

The four padded nets are the clock-gate outputs of the read buffer SRAM
wrapper ``u_rrb0``, whose flip-flops arrived early once extracted.

Sign-off
--------

Last line of build/iecc/signoff.log::

    SIGNOFF PASS iecc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The comparison with the RTL::

    PASS  rtl          7 of 7 items passed, 3086 s
            note: not a full proof: 24 of 47910 compare points rest on 20000 random cycles (u_decoder.u_berlekamp_massey.first[113], u_decoder.u_berlekamp_massey.first[115], u_decoder.u_berlekamp_massey.first[116] and 21 more)

Figures of the other checks: setup slack 0.000 (none negative) in every mode
and corner; hold +0.046 ns at ff in capture, +0.054 in shift and +0.107 in
func, and at ss +0.364 (func), +0.259 (shift), +0.295 (capture); clock-pin
slew 140.8 ps at tt; port skew 0.163 ns on mclk and 0.104 ns on aclk at ss,
0.671 ns at most (sclk in shift); power 100.2 mW; IR drop 0.040% (0.72 mV);
coverage 99.0% of lines and 98.0% of branches; mutants 90% of all and 95% of
control with the survivors 11, 18, 21 and 102; 77,854 placed cells, 52.0%
utilization; 4.007 m of wire; no router or DRC violation, LVS clean.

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
    own checks: 0 failed

The clock report at the slow corner in func mode::

    PASS mclk insertion 3.459 skew 0.482 slew 0.239 network slew 0.572
      insertion 3.459 ns at u_encoder.enc_out_check[1]$_DFF_P_/CLK
      earliest  2.977 ns at u_rrb0.rd_data[6]$_DFF_P_/CLK
    PASS aclk insertion 2.997 skew 0.330 slew 0.237 network slew 0.326
    PASS rclk insertion 2.255 skew 0.205 slew 0.212 network slew 0.236

The unit benches pass with their listed misses (the AXI bench's Verilator
miss, and the read latency of 15 cycles at both widths), the scan shift
simulation of the routed netlist passes 15,701 checks, the four-state reset
simulation 6, the controller bench on the routed netlist with SDF 5,060, and
the hand-off check 120 passed, 0 failed. The worst setup slack to a register at ss is
+0.120 ns on mclk and +3.449 ns on aclk (build/iecc/setup_slack.csv).

Not done
--------

``signoff run --release`` was not run. It repeats every check, about 50 minutes on this build, and the read-latency miss stands open in signoff/pending, which the release bars do not allow.

The mclk setup margin at the slow corner is 0.120 ns, against 0.814 ns on
release 1.3. The worst path runs from the read buffer's head pointer
(``u_request_queue.u_read_buffer.head[1]``) through the selects of the entry
and first beat of the head over the 128 entries, and then four wire
buffers, to ``u_rrb1.u_sram/addr1[1]``. The same path led at placement
(0.815 ns there, 1.398 ns on release 1.3). No step of the flow was changed for
it.
