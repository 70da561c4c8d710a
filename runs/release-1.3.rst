Release 1.3
===========

Release 1.3 is a new layout of the block from its RTL: release 1.2's error
record, which release 1.2 carried as an ECO, is now in rtl/ and tb/, and the
RTL mends the refresh start, the aclk reset's drain and flush, the memory
clear's range and the snapshot crossing, and two faults that the review of
those mends found (design review, Sequencer and reset mends of release 1.3).
Its database is that of run signoff-20 (runs/signoff-20.rst), built from the
flow and RTL of commit 932ddcf.

Each mend came with a test that fails on release 1.2's RTL. The sign-off bench
of 95052b4, run on the RTL of 921ae58 (release 1.2's error record in rtl/,
none of the mends), fails all twelve runs; the first error of each is the
SDRAM model's new check that no PRECHARGE closes a row with no READ or WRITE
since its ACTIVE, for example::

    fail run/test=workload: BENCH FAIL, after: ERROR 194400000 sdram: PRECHARGE all closes bank 0 row 1, activated 4 cycles before, with no READ or WRITE to it (cycle 16200)

The cases behind them, each shown failing on that RTL on its own:

==================  ==================================================================
run or bench        failing lines on release 1.2's RTL
==================  ==================================================================
``test=order``      ``T_REFI 10: 20 of 40 requests issued, 11 of them unanswered
                    4708 mclk cycles after the first``
``test=reset_a``    ``0 AUTO REFRESH commands while arst_n was low for 2500 mclk
                    cycles on an idle bus``; ``memory clear wrote 10 columns while
                    arst_n was low``; ``11 DFI commands after the aclk ports
                    reopened``; 11 of 65 and 13 of 20 resets failed
``test=ring``       ``clear with its last row raised: ... wrote 1824 columns in 1
                    rows outside them``; ``clear across rrst_n: ... still running
                    6207 mclk cycles after its command``
``test=reset_all``  on 3477ad7's RTL: ``CMD 4, arst_n 136.0 ns after its header
                    during write bursts: aclk ports still closed``; ``reset left
                    word 00120000 half written (beats 0111, no slot)``
tests/ring          ``mrst_n 4 half cycles after the acknowledge: node holds
                    0000000000000000000000``; 66,175 passed, 480 failed
tests/latency       15 mclk cycles at both widths against 11, reported as MISS
==================  ==================================================================

On release 1.3's RTL the bench passes all twelve runs (and 27 more seeds of
nine tests in a trial), the unit benches pass with their two listed misses, and
the DFI unit bench passes 280 further seeds of its random tests with the bound
of two operations in progress ahead of a refresh (8 of them failed the bound of
one operation).

Before and after
----------------

==========================================  ==================  ==================
figure                                      release 1.2         release 1.3
                                            (signoff-19, ECO 1) (signoff-20)
==========================================  ==================  ==================
verdict                                     SIGNOFF PASS, 30    SIGNOFF FAIL, 28
                                                                passed, rtl failed
mclk insertion / skew                       3.463 / 0.514 ns    3.456 / 0.630 ns
aclk insertion / skew                       3.064 / 0.264 ns    3.042 / 0.246 ns
rclk insertion / skew                       2.358 / 0.207 ns    2.325 / 0.174 ns
clock-pin slew at tt (sign-off)             146.9 ps            142.2 ps
port skew, worst (sign-off)                 0.513 ns            0.552 ns
worst setup to a register, mclk / aclk, ss  +0.388 / +3.357 ns  +0.814 / +1.474 ns
hold at ff (worst)                          +0.066 ns           +0.047 ns
hold at ss, func / shift / capture          +0.332 / +0.377 /   +0.308 / +0.319 /
                                            +0.503 ns           +0.310 ns
cells at synthesis                          59,920              60,602
placed cells                                76,349              77,278
power with the workload                     99.3 mW             99.4 mW
IR drop                                     0.040%              0.044%
wire length                                 3.998 m             3.979 m
write figure (cycles per 8 words)           88.88               88.12
==========================================  ==================  ==================

mclk's skew is over the specification's 0.6 ns because one check-line SRAM's
read clock pin arrives early (2.826 ns), not because of a late sink: the
latest, a Chien flip-flop at 3.456 ns, is within the 3.5 ns target.
