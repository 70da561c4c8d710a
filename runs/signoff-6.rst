Run signoff-6: the closing run from a fresh clone
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
c312162, in a folder beside the shared lock (the lock check ran and passed), with
an empty build folder. It rebuilt every stage from synthesis, with the clock
entry of the clock-entry runs (pin buffers, the sclk tree, controller chains
ending in a clock buffer, leaf padding), the 0.15 ns hold margin in shift mode and
a third antenna round. The ECO round was not yet in the chain at that commit.
Synthesis started at 03:28 and the sign-off command ended at 05:28, at 8 threads.

Verdict
-------

::

    SIGNOFF FAIL iecc (not signed off): 25 passed; failed: antenna, slack, clocks, electrical
    fail pending/nets: nothing fails under the pending row iecc:antenna:nets: remove the row
    fail pending/*: nothing fails under the pending row iecc:electrical:*: remove the row
    fail pending/hold/shift/ff_n40C_1v95: nothing fails under the pending row ...: remove the row
    fail pending/tree/*: nothing fails under the pending row iecc:clocks:tree/*: remove the row
    fail slew/func/tt_025C_1v80: 176.6 ps (at most 150),
        u_request_queue.u_read_buffer.count[88][7]$_DFF_P_/CLK; 56 of 15562 pins over [open: ...]

Four of the five failures are pending rows with nothing under them: the
antenna net, the sclk slew and load misses and the port buffers, the shift
hold miss and the controllers' latches on the clock pins are all gone. The one
miss left to sign-off is clock-pin slew at the typical corner, 176.6 ps at 56
mclk pins (limit 150), under the open row for clock slew.

The routed leaf and tap nets came out heavier than the placement estimate that
sized them. On the latest mclk path a tap sized for 0.15 pF drove 0.20 pF
(``clock_mclk_tap_103``, 0.68 ns at the slow corner) behind a branch inverter
that the balance had taken down to ``clkinv_8`` on 0.29 pF. The same growth
leaves a few leaf gates over the slew limit.

Figures
-------

===========================  ==================  ==================
figure                       signoff-4           signoff-6
===========================  ==================  ==================
setup, mclk at ss            +0.199 ns           +0.058 ns
hold, worst (func, ff)       -0.013 ns (shift)   +0.053 ns
hold, shift at ff            -0.013 ns           +0.060 ns
clock-pin slew at tt         259.5 ps            176.6 ps
port skew (sign-off)         0.773 ns            0.401 ns
mclk insertion (own report)  3.478 ns            3.816 ns
mclk skew (own report)       0.849 ns            0.669 ns
aclk insertion / skew        2.922 / 0.292 ns    3.037 / 0.246 ns
rclk insertion / skew        2.139 / 0.228 ns    2.415 / 0.254 ns
antenna nets                 1                   0
slew and load misses (ss)    27 and 1            0 and 0
placed cells                 75,654              76,886
utilization                  51.6%               51.8%
power, workload              97.5 mW             99.1 mW
===========================  ==================  ==================

The worst setup slack of each clock, from sign-off's path reports with the
controllers' latch ends set apart (``make setup-report``), in ns:

=========  ======  ======  ======
mode       corner  mclk    aclk
=========  ======  ======  ======
func       ss      +0.058  +3.283
func       tt      +2.447  +5.097
func       ff      +2.945  +5.558
capture    ss      +0.058  +3.283
capture    tt      +2.447  +5.097
capture    ff      +2.945  +5.558
=========  ======  ======  ======

rclk has +17.279 ns at ss in functional mode, and sclk +13.824 ns in shift and
+17.097 ns in capture at ss. mclk's worst path lost 0.14 ns against signoff-4:
it runs from ``u_read_buffer.head[0]`` to the macro ``u_rrb1.u_sram``, whose
leaf gate ``leaf_427_mclk_core`` now takes the clock 0.22 ns later through a
balance buffer (``leaf_427_mclk_core_pad_1``), the cost of raising the early
sinks that made signoff-4's skew.

The clock figures of the project's report are at the slow corner with the late
derate on extracted wires; the rest are sign-off's. The project's own checks and
what followed are in the record of signoff-7.
