Run signoff-20: the release run of 1.3
======================================

The stages were built by ``make gds THREADS=8`` on a fresh clone of commit
932ddcf in /work/rel2, a folder whose parent holds the lock, with build/ a link
to an empty folder. It started at 00:36 and wrote the GDS at 02:45 (2 h 9 min,
with another build of 40375df running beside it at low priority until 02:03).
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran from 02:52 on a fresh
clone of 95052b4 with build/ linked to the same folder. The commits between the
two change the testbench, documents and the pending list only. Every stage's
stamp was made again from the second clone before the run and none changed, so
make built nothing and went on to the checksums, the sign-off command and the
own checks. The sign-off verdict came at 03:35 and the own checks
ended at 04:04, when ``make`` exited 2 on sign-off's ``rtl`` check and the clock report.

Checksums
---------

build/iecc/checksums.txt, the first 16 hex digits::

    35713c94bdc04e2c  synth.v
    701957708d3054a6  placed.odb
    9acfcb98949fc063  cts.odb
    37d9249ab409470e  grt.odb
    4ee343cfa62b16bc  final.odb
    9d711e92e572d469  eco.odb and iecc.odb
    5cdf4ee0a04ec942  eco.def and iecc.def
    bd3828318affb682  iecc.v
    ce55762172eeca79  iecc.gds

Stages
------

Synthesis gave 60,602 cells. The tree stage put mclk's latest sink at
3.366 ns before routing (build/iecc/cts.log)::

    mclk: 2952 drivers taken smaller to match the latest sink at 3.366 ns
    aclk: 856 drivers taken smaller to match the latest sink at 3.025 ns

Global routing ended without overflow and with mclk at +0.582 ns. The first
detailed route left antenna violations on 17 nets, which two rounds of repair
cleared. The ECO round on the routed database (build/iecc/eco.log)::

    slew round 0: 265 clock pins over 0.140 ns at the typical corner, 75 drivers, 75 grown
    mclk round 0: earliest 2.834 ns, latest 3.479 ns, 213 drivers grown
    mclk round 1: latest 3.500 ns, skew 0.666 ns, against 3.479 and 0.645 before; 213 drivers restored, stopped
    route attempt 1 stopped on DRT-1231: 1 nets lose their wires and are routed again
    open nets: 0
    after the repair: 0 slew and 0 load misses
    mclk   worst  0.814
    aclk   worst  1.474

Sign-off
--------

Last line of build/iecc/signoff.log::

    SIGNOFF FAIL iecc (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

The failed check::

    FAIL  rtl          4 of 6 items passed, 2562 s
            fail registers: 2849 of 15619 registers' next states differ from the RTL: u_request_queue.drain_done, u_request_queue.frontend_idle, u_request_queue.op_bank[0], u_request_queue.op_bank[1], u_request_queue.op_check[0] and 2844 more
            fail macros: 3 of 384 macro inputs differ from the RTL: u_wdb1.u_sram/csb1, u_wdb0.u_sram/csb1, u_mask.u_sram/csb1
            note: 35 registers of the RTL have no partner: u_request_queue.rmw_col[2], ...
            note: 7 registers of the final netlist have no partner: u_request_queue.u_write_buffer.head_valid, ...

Every register that points.txt marks as differing lies in ``u_request_queue``,
its ``u_partial_write`` and its ``u_check_buffer`` (the operation register,
the reads in flight, the check-line tags and states, the partial writes'
return slots), the logic that the aclk reset's flush of release 1.3 changed.
446 registers are unpaired, most of them in the write buffer and the partial
write unit. The same synthesis script recoded the same four state machines in
the build of release 1.2's RTL (run rtl13-1), so the recoding alone does not
explain it. equiv (the final netlist against synth.v, 6 of 6) passed, and so
did gatesim (24 of 24: every bench run on both netlists from four starting
states), the new reset cases included. The difference has not been traced.

Figures of the other checks: setup slack 0.000 (none negative) in every mode
and corner; hold +0.047 ns at ff in capture, +0.050 in func and shift, and at
ss +0.308 (func), +0.319 (shift), +0.310 (capture); clock-pin slew 142.2 ps at
tt; port skew 0.552 ns at most; power 99.4 mW; IR drop 0.044% (0.79 mV);
coverage 99.0% of lines and 98.0% of branches; mutants 90% of all and 95% of
control with the survivors 11, 18, 21 and 102; 77,278 placed cells, 52.0%
utilization; 3.979 m of wire; no router or DRC violation, LVS clean.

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
    own checks: 1 failed

The clock report at the slow corner in func mode::

    FAIL mclk skew 0.630 over 0.600
      insertion 3.456 ns at u_decoder.u_chien.flip[30]$_DFF_P_/CLK
      earliest  2.826 ns at u_clb1.u_sram/clk1
    PASS aclk insertion 3.042 skew 0.246 slew 0.238 network slew 0.356
    PASS rclk insertion 2.325 skew 0.174 slew 0.226 network slew 0.259

Capture mode fails on the same skew at the slow corner; every other mode and
corner passes. The unit benches pass with their listed misses (the AXI bench's
Verilator miss, and the read latency of 15 cycles at both widths), the scan
shift simulation of the routed netlist passes 15,578 checks, the controller
bench on the routed netlist with SDF 5,060, and the hand-off check 120.

Not done
--------

The difference that sign-off's ``rtl`` check reports was not traced, and no
delay cell was tried on the early SRAM clock pin. ``signoff run --release`` was
not run.
