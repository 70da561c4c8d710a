Release 1.2
===========

Release 1.2 is release 1.1's routed database with ECO 1, the error record that
holds an uncorrectable word until a clear (interface, Register ring). It is
the flow of commit e25f6e3 and the databases of run signoff-19
(runs/signoff-19.rst): ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
fresh clone in a folder whose parent holds the lock, with build/ empty at the
start and no file changed while it ran. The run built release 1.1's database,
signed it off, and built and signed off the ECO on it. The commits after
e25f6e3 add run records, pictures and documents only.

The sign-off command gave SIGNOFF PASS on both: 29 checks passed on release
1.1's database and 30 on ECO 1's, the [frozen] check and the ECO's size goals
included, with none open. The project's eight own checks passed on release
1.1's database. On ECO 1's database the clock report failed on the clock-pin
slew at two pins (below) and the other seven passed, so ``make signoff``
exited 1. signoff/pending lists that miss. ``signoff run --release`` was not
run on this build.

The layout picture (runs/layout.png) marks ECO 1's 131 added cells and 18 new
diodes in magenta; it was drawn by ``python3 scripts/layout_picture.py
build/iecc_eco1/iecc.def runs/layout.png`` with the kit's cell LEF and the SRAM
LEFs and ``--mark 'eco1_|^wire188[34][0-9]$|^load_slew188[34][0-9]$|^ANTENNA_(419[7-9]|42[0-9][0-9])$'``,
the names that the repair and the antenna step gave in this run.

The change
----------

``scripts/eco_cones.py`` simulated the 34,759 end points of release 1.1's
netlist and of the patched RTL's (every flip-flop, latch, clock-gate and macro
input and every output port) on 256 patterns and found 54 changed: the D inputs
of the 53 record flip-flops (``last_addr``, ``last_syndrome``,
``last_status``) and the enable of their clock gate. Their cones in the new
netlist hold 118 cells. The tree stage of release 1.1 had cloned that clock
gate into 13 gates, so 66 pins moved to the new cones. 18 gates lost every
load and were removed: the 16 buffers on the old D nets (``place14309`` to
``place14324``), the OR of the event flags (``u_error_log.g4``) and the buffer
of its copy to the clones (``load_slew15951``), with 155 antenna diodes on
their nets. The slew repair on the new nets resized 67 of the new cells and
added 13 buffers, and the antenna repair added 18 diodes. ECO 1 added 131 cells
and removed 18, resized and moved none of release 1.1's cells, and routed 433
nets again, the 30 clock trunks among them.

Before and after
----------------

Both columns are from signoff-19: release 1.1's database built again (the same
files as signoff-18) and ECO 1's. Clock figures come from the project's clock
report on extracted wires at the slow corner with the late derate, the others
from the sign-off command and ``make setup-report``.

=====================================  =================  =================
figure                                 release 1.1        ECO 1 (1.2)
=====================================  =================  =================
verdict                                SIGNOFF PASS, 29   SIGNOFF PASS, 30
mclk insertion / skew                  3.456 / 0.509 ns   3.463 / 0.514 ns
aclk insertion / skew                  3.068 / 0.270 ns   3.064 / 0.264 ns
rclk insertion / skew                  2.348 / 0.206 ns   2.358 / 0.207 ns
sclk in shift, insertion / skew        4.492 / 0.509 ns   4.500 / 0.514 ns
clock-pin slew at tt (sign-off)        144.7 ps           146.9 ps
clock-pin slew at tt (clock report)    0.145 ns           0.154 ns, 2 pins
port skew, worst (sign-off)            0.515 ns (sclk)    0.513 ns (sclk)
worst setup to a register, mclk, ss    +0.386 ns          +0.388 ns
worst setup to a register, aclk, ss    +3.353 ns          +3.357 ns
hold at ff, func / shift / capture     +0.066 / +0.066 /  +0.066 / +0.066 /
                                       +0.066 ns          +0.066 ns
hold at ss, func / shift / capture     +0.332 / +0.376 /  +0.332 / +0.377 /
                                       +0.492 ns          +0.503 ns
cells at synthesis                     59,781             59,920
placed cells                           76,373             76,349
power with the workload                99.3 mW            99.3 mW
IR drop                                0.040% (0.72 mV)   0.040% (0.72 mV)
wire length                            3.985 m            3.998 m
=====================================  =================  =================

The clock tree's cells, places and sinks are unchanged ([frozen] clock_tree),
but the router took the 30 clock trunks up again, as release 1.1's own ECO round
does, and routed some leaf nets again beside the new nets. mclk's latest sink
moved from 3.456 to 3.463 ns, which leaves 0.037 of release 1.1's 0.044 ns
below the 3.5 ns target, and the snapshot's leaf gate ``u_error_log.g198_11``
now slews 0.154 ns at two pins at the typical corner on the flow's rules (the
listed miss of the clock report). Sign-off's own clock-pin slew at the typical
corner, on its extraction, is 146.9 ps, within the 150 ps limit.

The new test
------------

``+test=error_record`` holds an uncorrectable word against corrected ones, an
uncorrectable partial-write read and a second uncorrectable word, takes a
snapshot without a clear and one with it, and then races an uncorrectable read
against a clear until one is counted after the clear with a read one cycle
earlier counted before it, which places it in the clear's own cycle; it fails
if no such pair turns up. It then checks that a memory clear, ``rrst_n`` and
``arst_n`` leave the record held and that ``mrst_n`` clears it. The bench
holds the twelve runs that sign-off allows, so ``+test=errors`` runs it after
its own cases. ``make ECO=eco1 bench-on-release`` runs both on release 1.1's
RTL, where they fail (``errors: 2 data bits and a check bit: last error
00000140 ..., expected 00000120 ... outcome 2`` and ``error_record: corrected
word behind it: last error 00000060 ..., expected 00000040 ... outcome 2``);
on the patched RTL they pass, in sign-off's bench, gate-level simulation,
coverage and mutants alike. The ring unit bench's snapshot check changed with
it (eco/eco1/units.patch): on the patched RTL without that change it fails 207
checks, and with it 55,696 pass. Coverage on the patched RTL is 99.0% of lines
and 97.9% of branches, and the mutants 90% of all and 95% of control, with the
survivors of release 1.1 (11, 18, 21, 102). The draw put one mutant in the
error log, on ``event_addr[1]``, which ``test=errors`` caught; none fell in the
changed logic.
