Release 1.4
===========

Release 1.4 is a new layout of the block from its RTL. It mends the mclk
reset, which could cut a word half written, and carries release 1.3's mends
into a layout that sign-off's comparison with the RTL accepts. Its database is
that of run signoff-21 (runs/signoff-21.rst), built from the flow and RTL of
commit 80343dc.

The mclk reset
--------------

In a drain of ``mrst_n`` nothing held an operation that had not started. The
sequencer's freeze leaves the drain out, so both waiting entries started once
a refresh that had begun was done, and ``op_ready`` took any write, a partial
write's own included. At the largest timing values a refresh and two such
operations did not fit in the 128 cycles after which ``reset_control`` forced
the reset, and the forced reset cut a partial write's merged write.

``reset_control`` now raises ``m_drain_hold`` with ``m_drain_req`` in a drain
that ``mrst_n`` takes part in. While it is high the sequencer holds every entry
that has issued no command and takes only a partial write's write
(``op_merge``), which then starts. The worst drain at the largest timing values
is two operations in progress, the second a partial write's read, and that
partial write's write, about 140 cycles (interface, Resets), so the forced
count grows to 256 cycles and the minimum ``mrst_n`` to 270 cycles (290 at
power-up).

``test=reset_m`` resets the block 48 times for exactly the minimum length
against operations that a refresh holds, at the largest timing values and
``T_REFI`` 64, and reads every word back:

==========================  =============================  =============================
RTL                         ``test=reset_m``               ``test=reset_m +seed=2``
==========================  =============================  =============================
release 1.3 (eda8444)       5 of 48 resets damage a word,  9 of 48 damage a word
                            DFI commands up to 131 cycles
                            into ``mrst_n``
release 1.4                 0 damage a word, the last DFI  0 damage a word, the last
                            command at 94 cycles           at 81 cycles
==========================  =============================  =============================

A failing line on release 1.3's RTL::

    ERROR 958449000 reset_m: mrst_n 0, 9 mclk cycles after AUTO REFRESH: word 0002c000 reads back with RRESP 2222, SDRAM beats new 0011 old 1100, slot of other data

Sign-off's comparison with the RTL
----------------------------------

Release 1.3's layout failed sign-off's ``rtl`` check on 2,849 registers of the
request queue. The cause was synthesis (runs/rtl-array-names.rst):
``memory_share`` widened two-word register arrays such as the write buffer's
``capture_beat`` into one word and named the second word's flip-flops after
the first, so the check paired the wrong flip-flops and the difference spread
through the request queue's loops. The flow now maps register arrays to
flip-flops word by word before ``synth``.

Two more differences showed on the new netlist, each in a run of the check on
synth.v alone:

* With FSM recoding, ``reset_control``'s two-bit link state became one-hot, and
  the check found no partner for two of its bits and failed on 19 registers
  (run rtl4). Synthesis now keeps the state coding of the RTL
  (``synth -nofsm``).
* Synthesis replaces ``u_decoder.u_berlekamp_massey.first[47]``, the first
  iteration's ``lambda[0]`` bit 0, which is always 1 and has no reset, with a
  constant. The check then failed on the nine locator bits that it feeds (run
  rtl5). The flip-flop is listed under ``[[retimed]]`` in the block's
  sign-off entries, and what it feeds rests on the check's random runs. The
  check then passed on synth.v (run rtl6).

The mclk skew
-------------

On release 1.3's layout one check-line SRAM's read clock arrived at 2.826 ns
once extracted, 0.35 ns earlier than the tree stage's estimate, and the mclk
skew was 0.630 ns. The ECO round now puts a pad buffer after the driver of
each clock net whose loads all arrive more than 0.5 ns before their domain's
latest sink. On release 1.3's routed database that step padded four nets and
took the skew to 0.481 ns with the insertion unchanged at 3.456 ns (trial
eco-13).

Global routing
--------------

The first build of these changes (run rel14-1) kept 13 overflows at two read
pins of ``u_rrb1`` after global routing, and the repair that follows, which
reroutes every changed net through the overflow, did not end in 45 minutes.
The global router now takes 0.30 of met2 and 0.05 of met3 and met4, against
0.35 and 0.10, and that placement routed with no overflow.

Before and after
----------------

==========================================  ==================  ==================
figure                                      release 1.3         release 1.4
                                            (signoff-20)        (signoff-21)
==========================================  ==================  ==================
verdict                                     SIGNOFF FAIL, 28    SIGNOFF PASS, 29
                                            passed, rtl failed  passed
rtl check                                   2,849 registers     pass, 24 of 47,910
                                            differ              points on random
                                                                runs
mclk insertion / skew                       3.456 / 0.630 ns    3.459 / 0.482 ns
aclk insertion / skew                       3.042 / 0.246 ns    2.997 / 0.330 ns
rclk insertion / skew                       2.325 / 0.174 ns    2.255 / 0.205 ns
clock-pin slew at tt (sign-off)             142.2 ps            140.8 ps
port skew, worst (sign-off)                 0.552 ns            0.671 ns (sclk,
                                                                shift)
worst setup to a register, mclk / aclk, ss  +0.814 / +1.474 ns  +0.120 / +3.449 ns
hold at ff (worst)                          +0.047 ns           +0.046 ns
hold at ss, func / shift / capture          +0.308 / +0.319 /   +0.364 / +0.259 /
                                            +0.310 ns           +0.295 ns
cells at synthesis                          60,602              61,765
placed cells                                77,278              77,854
registers (sign-off)                        15,578              15,701
power with the workload                     99.4 mW             100.2 mW
IR drop                                     0.044%              0.040%
wire length                                 3.979 m             4.007 m
write figure (cycles per 8 words)           88.12               88.50
==========================================  ==================  ==================

The register count grows by the 128 extra stages of the forced-reset shift
register, a drain-timer bit and the drain hold's flags, and falls where state
machines keep the binary coding of the RTL. The mclk setup margin shrank on the read buffer's
path from its head pointer to the read address of ``u_rrb1``
(runs/signoff-21.rst).
