Run signoff-18: the release run of 1.1
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit
39d729b in /work/r1, a folder whose parent holds the lock (the lock check
ran and passed), with build/ a link to an empty folder at the start. It started
at 22:34. Two files of the clone changed during the run, both read only by the
ECO stage:

* At 23:27, while detailed routing ran, flow/eco.tcl and flow/eco_extract.tcl
  were brought to commit 32083a3. The release run of e756a4f (signoff-17), on
  the same routed database, had just stopped in its ECO on DRT-1231, and the
  ECO's judgement of clock-pin slew on the kit's nominal rules had grown 243
  drivers on signoff-9's layout and left one leaf gate at 0.57 ns (eco-8).
* At 00:12 the first ECO ended with one slew miss at the slow corner
  (``scan_enable_buffer_5_4/A``, 1.04 ns against 1.0 on the kit's maximum
  extraction), and the run was stopped in the GDS step. flow/eco.tcl was brought
  to 37431a4, which buffers such a load, and ``make signoff`` ran again in the
  same folder at 00:14. Make compared the stages' input hashes and rebuilt from
  the ECO stage on.

After both changes the clone's flow, scripts, RTL, tests and Makefile equal
those of 37431a4. The stages before the ECO do not read the two files, and they
repeat exactly: fresh clones of 39d729b (build-2), 32083a3 (build-3) and 37431a4
(build-4) built the same netlist and the same databases through the tree stage,
and signoff-17 (e756a4f) the same routed database. So the release database is
the one that a fresh build of 37431a4 gives. The first ``make signoff`` ran from 22:34 to
00:12, the second from 00:14; the sign-off verdict came at 01:25 and the own
checks ended at 02:07, and ``make`` exited 0. In all 3 h 31 min of wall clock went into the
two invocations.

Checksums
---------

SHA-256 from build/iecc/checksums.txt, which ``make signoff`` wrote before the
sign-off command ran, against the second clone of the release commit
(build-4, ``make cts THREADS=8``, then ``make checksums``) and signoff-17:

==============  ==================  ==========  ============
file            SHA-256, first 16   build-4     signoff-17  
==============  ==================  ==========  ============
synth.v         f2cb47122836ef32    equal       equal       
floorplan.odb   ad9bdba6714d0aeb    equal       equal       
global.odb      7a5c498f1f0e8522    equal       equal       
placed.odb      4c896c2ba51f54ba    equal       equal       
cts.odb         c4ded40ff4cbf872    equal       equal       
hold.odb        d08f54c9ca57ff4b    -           equal       
grt.odb         c17858c54ebf9e27    -           equal       
final.odb       439e6e82022b9a83    -           equal       
final.def       74b97e9945148aa9    -           equal       
eco.odb         ca225d937616d037    -           -           
eco.def         dd9df0f32e28bebd    -           -           
iecc.odb        ca225d937616d037    -           -           
iecc.def        dd9df0f32e28bebd    -           -           
iecc.v          0779dc92c72cacd0    -           -           
iecc.gds        b46b05161d1eaabf    -           -           
==============  ==================  ==========  ============

build-4 stopped at the tree stage and signoff-17 in its ECO, so the later files
have no second build; signoff-17's files were compared by their own SHA-256.

Tree stage
----------

The 20 latest mclk sinks before the relief (build/iecc/reports/cts_sinks.txt)
were the write buffer's flip-flops beside ``u_wdb0``'s write port in the
south-west, 2.8 mm of tree behind one trunk of 1791 um::

    mclk sinks 11797  median 3.173  p99 3.466  latest 3.513 ns
    mclk relief 0: clock_mclk_branch_1 split, latest sink 3.513 to 3.495 ns
    mclk relief 1: clock_mclk_branch_18 split, latest sink 3.495 to 3.432 ns
    mclk relief 2: clock_mclk_branch_2 split, latest sink 3.432 to 3.408 ns
    mclk relief 3: splitting clock_mclk_branch_25 gains nothing (3.419 ns), undone
    mclk: 3 drivers split, latest sink 3.513 to 3.408 ns
    mclk: 2909 drivers taken smaller to match the latest sink at 3.408 ns
    aclk: 900 drivers taken smaller to match the latest sink at 3.073 ns

After the relief the latest sinks were sequencer and register-bank flip-flops
in the middle band (1.47 mm of tree), and the south-west, east and north-west
lay within 0.02 ns of them. The project's clock report on the routed database
before the ECO (slow corner, late derate, extracted) read mclk 3.449 ns of
insertion and 0.502 ns of skew, aclk 3.050 and 0.250 ns.

ECO round
---------

The first and second ECO ran the same steps up to the new buffers::

    eco_before at ss_100C_1v60: 5 slew and load misses
    eco_before at tt_025C_1v80: 0 slew and load misses
    eco_before at ff_n40C_1v95: 0 slew and load misses
    slew round 0: 317 clock pins over 0.140 ns at the typical corner, 93 drivers, 93 grown
    mclk round 0: earliest 2.969 ns, latest 3.465 ns, 0 drivers grown
    aclk round 0: earliest 2.804 ns, latest 3.063 ns, 0 drivers grown

The second ECO then went on::

    eco_repaired at ss_100C_1v60: 1 slew and load misses
    loads over the slew limit at the slow corner after the repair: 1, buffered: 1
    cells added, moved or resized: 98, locked around legalisation: 76253
    trunk nets routed again: 30
    [ERROR DRT-1231] Pin u_request_queue.u_partial_write.table_lock\[1\]$_DFF_PN0_/RESET_B does not have access point
    route attempt 1 stopped on DRT-1231: 1 nets lose their wires and are routed again
    [INFO GRT-0015] Inserted 12 diodes.
    [INFO GRT-0015] Inserted 3 diodes.
    open nets: 0
    eco_after at ss_100C_1v60: 0 slew and load misses
    eco_after at tt_025C_1v80: 0 slew and load misses
    eco_after at ff_n40C_1v95: 0 slew and load misses
    slew and load misses after the antenna repair: 0

The first ECO had ended with ``eco_after at ss_100C_1v60: 1 slew and load
misses`` on ``scan_enable_buffer_5_4/A``. Its input net ``scan_enable_6_1`` runs
from one buf_16 at 1197, 993 um to four others between 278 and 2179 um, and
``repair_design`` left it as it was. The new buffer sits halfway to the far
one.

The five misses before the repair, three on one Chien net and the scan enable
net, were not visible to release 1.0's ECO, which read one extraction with the
flow's rules at every corner. The skew rounds grew nothing, so the undo had no
round to take back. Trial eco-7 showed it firing with a skew target of 0.30 ns:
546 drivers grown, the latest sink later (3.564 to 3.619 ns), all 546 restored.

Verdict
-------

::

    PASS  electrical   28 of 28 items passed, 328 s
    PASS  slack        84 of 84 items passed, 331 s
    PASS  clocks       27 of 27 items passed, 700 s
    PASS  routing      6 of 6 items passed, 957 s
    PASS  ir           2 of 2 items passed, 1121 s
    PASS  lvs          12 of 12 items passed, 1160 s
    PASS  gatesim      24 of 24 items passed, 1562 s
    PASS  mutants      2 of 2 items passed, 1678 s
    PASS  drc          3 of 3 items passed, 1966 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iecc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed. The sign-off command's notes stand as it printed them:
paths through the SRAMs are estimates (their timing view is typical only), LVS
and DRC take the SRAMs as black boxes, DRC did not check density, power and IR
drop rest on the SRAMs' stated power, equivalence compared functional mode only,
and four mutants survived within the bars (90% of all, 95% of control). Some
of its figures::

    clocks slew/func/tt_025C_1v80             144.71 ps (at most 150); 0 of 15562 pins over
    clocks port_skew/func/ss_100C_1v60/mclk   0.27828 ns (at most 0.5); 0 of 159 port registers over
    clocks port_skew/shift/ss_100C_1v60/sclk  0.5145 ns (at most 1.2); 0 of 679 port registers over
    coverage lines                            99.019 % (at least 90)
    coverage branches                         97.937 % (at least 90)
    ir drop/VSS                               0.039833 % (at most 3), 0.717 mV at u_wdb1.u_sram
    goals die_area_um2                        5.2545e+06 (at most 5.255e+06)

Own checks
----------

::

    PASS units
    PASS scan-final
    PASS fourstate
    PASS clock-final
    PASS rules-final
    PASS occ-gate
    PASS handoff-check
    PASS setup-report
    own checks: 0 failed

The clock report (``make clock-final``, every mode at every corner on extracted
wires), at the slow corner in func mode::

    PASS mclk insertion 3.456 skew 0.509 slew 0.246 network slew 0.470
    PASS aclk insertion 3.068 skew 0.270 slew 0.240 network slew 0.361
    PASS rclk insertion 2.348 skew 0.206 slew 0.219 network slew 0.249

and in shift mode ``PASS sclk insertion 4.492 skew 0.509``. The scan shift
simulation of the routed netlist passed 15,560 checks over the 16 chains, the
controller bench with SDF 2530 checks at each of the slow and fast corners, and
the hand-off check 120 with none failed. The floorplan rules read 51.9% of the
core in use. Worst setup to a register at ss in func mode (``make
setup-report``): mclk +0.386 ns and aclk +3.353 ns.

Not checked
-----------

``signoff run --release`` was not run on this build. The databases after the
ECO stage have no second build to compare with. The aim of 3.35 ns of mclk
insertion was missed by 0.106 ns; the 3.5 ns target was met.

