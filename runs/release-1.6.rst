Release 1.6
===========

Release 1.6 is release 1.5's RTL and flow laid out again with the ECO round's
clock sizing mended. Its database is that of run signoff-23
(runs/signoff-23.rst). Up to the detailed route its stages are byte for byte
release 1.5's (checksums below); the ECO round and everything after it are
new.

mclk's insertion on release 1.5
-------------------------------

On release 1.5's layout the project's clock report put mclk's latest sink,
``u_decoder.u_chien.flip[43]``, at 3.510 ns at the slow corner in func and
capture mode, against the specification's 3.5 ns (Clock tree). Release 1.4's
layout had 3.459 ns, and both tree stages put the latest sink at 3.407 ns.

Run eco-14 (runs/eco-14.rst) traced it. The ECO round's skew round grew that
sink's leaf gate ``g4523_1`` from sdlclkp_2 to sdlclkp_4. On the wires as
routed before the round, the round's estimate had the gate's two sinks 0.020
ns earlier for it. But the larger gate had no room between its neighbours in
its row, so the legalisation that follows, which moves only new and resized
cells, put it 9.2 um across and one row up. Its input wire from the clkbuf_2
pad went from 1.5 to 8.0 fF and its output wire from 13.2 to 16.2 fF, and the
sink arrived 0.08 ns later than the estimate. The round undid growths only
when its domain's latest sink or skew got worse as a whole. Five more growths
of the same round had made their own sinks later on the estimate itself, by
0.003 to 0.031 ns, and stayed as well.

Of the 100 growths that release 1.5's round tried, 14 had no room in their
row.

The mend
--------

flow/eco.tcl (commit 167503d) grows each clock driver on its own and times it
at once, on the extracted wires. It undoes the growth:

- in the skew rounds, where the latest of the driver's own sinks comes no
  earlier;
- in either step, slew or skew, where the larger cell has no room in its row
  and its sinks arrive within 0.15 ns of their domain's latest, about twice
  the 0.08 ns that the move cost on release 1.5.

A driver undone is passed over in later rounds for the next one up. On the
same routed database the round undid six growths of its first skew round,
``g4523_1`` among them, and five pads taken a size larger in its second,
each of which made its own sinks later; no slew growth was undone. The
project's clock report on the trial's database put mclk at 3.459 ns with
0.494 ns of skew.

Result
------

Run signoff-23 (runs/signoff-23.rst) laid the block out with this flow from a
fresh clone; its ECO database has run eco-14's checksum. Sign-off gives
SIGNOFF PASS with 29 checks passed, and all nine of the project's own checks
pass on the same layout, the clock report among them:

==========================================  ==================  ==================
figure                                      release 1.5         release 1.6
==========================================  ==================  ==================
mclk insertion / skew, ss, clock report     3.510 / 0.544 ns    3.459 / 0.494 ns
mclk's latest sink                          a flop of the       a flop of u_wdb1
                                            Chien search
aclk insertion / skew                       3.004 / 0.329 ns    3.004 / 0.329 ns
clock-pin slew at tt (sign-off)             140.3 ps            140.3 ps
worst mclk setup to a register, ss          +0.130 ns           +0.148 ns
GDS antenna check                           clean               clean
own checks passing                          8 of 9              9 of 9
==========================================  ==================  ==================

Release 1.6 is still not signed off: signoff/pending holds read-latency, 15
mclk cycles against the requirements' 11.

Attempts
--------

Attempts against the miss, each on release 1.5's routed database:

==========================================  =================================
attempt                                     mclk insertion, clock report, ss
==========================================  =================================
none (release 1.5)                          3.510 ns
clkbuf_4 pad ahead of ``g4523_1``, timed    3.523 ns
on the same wires without a route
(runs/signoff-22.rst)
each growth judged on its own, routed       3.459 ns
(run eco-14)
==========================================  =================================
