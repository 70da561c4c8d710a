Run signoff-19: the release run of 1.2
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit
e25f6e3 in /work/r2, a folder whose parent holds the lock, with build/ a link
to an empty folder at the start. It started at 09:57 and no file of the clone
changed while it ran. Two earlier starts of the same run were stopped by hand
before their ECO stage: one of 87122fb, whose parallel own checks could corrupt
a stamp (fixed in a56adc7), and one of a56adc7, whose ECO left empty filler
sites that the trial eco1-7 showed to break DRC (fixed in e25f6e3).

Make built release 1.1's stages from synthesis to GDS by 11:54 (1 h 56 min),
then ran two jobs side by side: the sign-off command on that database with six
jobs, followed by its own checks, and ECO 1, whose synthesis, cone comparison,
edit and fill took from 11:54 to 12:19 (the edit session itself 21 min, the
fillers 2 min), followed by its sign-off and own checks. Release 1.1's sign-off verdict came
at 12:40 and its own checks ended at 13:07; ECO 1's verdict came at 13:08 and
its own checks ended at 13:33, when ``make`` exited 2 on the ECO's clock report.
In all 3 h 36 min of wall clock.

Checksums
---------

build/iecc/checksums.txt equals run signoff-18's for every stage file, from
synth.v (f2cb4712...) through final.odb (439e6e82...), eco.odb and iecc.odb
(ca225d93...), iecc.def (dd9df0f3...) and iecc.v (0779dc92...). The GDS is now
written without time stamps: its SHA-256 (59375b42...) is the same as that of
the stream written again from signoff-18's DEF in a scratch folder an hour
later.

build/iecc_eco1/checksums.txt:

==============  ==================  ==================================
file            SHA-256, first 16   equal to
==============  ==================  ==================================
synth.v         5949303814774847    the ECO trials' synthesis
cones.tcl       8200d48c83a087a0
eco_routed.odb  4b352e1bd942feb6    trial eco1-7's routed database
iecc.odb        bedb7f557204f120    eco1-7's database filled again in a
                                    new session (the DRC check)
iecc.def        ceecd0e02be81948    the same
iecc.v          26ce3506350d6852
iecc.gds        19b2244622ba2b32    the same
==============  ==================  ==================================

The ECO repeats exactly: the trial that ran by hand on signoff-18's database
and the release run on the rebuilt one wrote the same routed database.

ECO stage
---------

Lines of build/iecc_eco1/eco_function.log::

    start: build/iecc/iecc.odb, SHA-256 ca225d937616d037b43e5cf8061fd9329e5e97332c18d77718055dcbcd2c3cf0
    cone cells added: 118, pins moved to the new cones: 66
    gates removed: 18, diodes taken off their nets: 155
    cells added by the repair: 13
    nets routed again: 189
    changed end points at global route: worst setup 7.350 ns, worst hold 0.343 ns
    open nets: 0
    slew and load misses: 0

The incremental global route of the edit wrote no congestion report. The first
detailed route left 16 antenna violations, and one repair round added 18 diodes
and cleared them.

Sign-off
--------

Last lines of build/iecc/signoff.log and build/iecc_eco1/signoff.log::

    SIGNOFF PASS iecc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS iecc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's [frozen] check passed 7 of 7 items (``placement: frozen.except allows
18 changes``), its goals 7 of 7 (cells_added 131, cells_removed 18,
cells_resized 0, nets_rerouted 433), equivalence with the patched RTL's
synthesis 6 of 6, DRC 3 of 3, and the bench 18 of 18 with the new cases run
inside ``test=errors``. Coverage on the patched RTL was 99.0% of lines and
97.9% of branches, and the mutants 90% and 95%. ``--record`` added the ECO's
rows to runs/signoff.csv and left release 1.1's as they were.

Own checks
----------

build/iecc/own_checks.txt ends ``own checks: 0 failed``: all eight pass on
release 1.1's database, the clock report with mclk at 3.456 / 0.509 ns and aclk
at 3.068 / 0.270 ns, and the hand-off check with 120 passed.

build/iecc_eco1/own_checks.txt::

    PASS units (log build/iecc_eco1/own_units.log)
    PASS scan-final (log build/iecc_eco1/own_scan-final.log)
    PASS fourstate (log build/iecc_eco1/own_fourstate.log)
    FAIL clock-final (log build/iecc_eco1/own_clock-final.log)
    PASS rules-final (log build/iecc_eco1/own_rules-final.log)
    PASS occ-gate (log build/iecc_eco1/own_occ-gate.log)
    PASS views-check (log build/iecc_eco1/own_views-check.log)
    PASS setup-report (log build/iecc_eco1/own_setup-report.log)
    own checks: 1 failed

The clock report on ECO 1's layout::

    PASS mclk insertion 3.463 skew 0.514 slew 0.252 network slew 0.470
    PASS aclk insertion 3.064 skew 0.264 slew 0.240 network slew 0.361
    PASS rclk insertion 2.358 skew 0.207 slew 0.227 network slew 0.249
    FAIL mclk slew 0.154 over 0.150 at 2 clock pins
      slew      0.154 ns at u_error_log.snap_err_addr[2]$_DFF_PN0_/CLK, 2 clock pins over 0.150

The first three lines are func at the slow corner, the others the typical
corner; shift and capture fail at the same two pins (sclk and mclk). Both pins
hang on the leaf net ``u_error_log.n197_11`` of the snapshot's leaf gate
``u_error_log.g198_11`` (``sdlclkp_1``), which the router routed again beside
the ECO's nets (runs/eco1-trials.rst, eco1-7). This is the one item of
signoff/pending. The units' own run passed the patched ring bench with 55,696
checks, the scan shift simulation flushed all 16 chains of the ECO's netlist,
and the hand-off check of the ECO's views passed 120 checks with none failed.
