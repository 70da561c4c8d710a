Clock entry and tree balance (runs clock-entry-1 to -7)
=======================================================

Sign-off of signoff-5 failed ``port_buffers`` on aclk, mclk and sclk, ``tree/func``
on the controllers' six latches hanging on the aclk and mclk pins, 27 slew misses
on the unbuffered sclk net, and clock-pin slew at the controllers' flops behind a
``clkdlybuf4s50_2``. The project's clock report on extracted wires gave mclk an
insertion of 3.478 ns and a skew of 0.849 ns at the slow corner (limits 3.5 and
0.6). These trials rebuilt the tree stage from the placed database of signoff-4,
at 4 or 8 threads, and were judged with the project's clock report on placement
parasitics (``STAGE=cts``), slow corner with the late derate unless noted.

The earliest routed mclk sink of signoff-5, ``wdb_wr_data[58]``, hangs from a
branch inverter with one tap (``clock_mclk_branch_2``, clkinv_4, 5 fF), a tap
with one leaf gate and a leaf gate with one flop. Its stages came out 0.28 ns
faster on extracted wires than on the placement estimate, mostly on the trunk
net above it (0.369 pF estimated, 0.250 pF extracted), while the latest path
(``entry_wdata[1][20]``) came out 0.07 ns slower. The balance step only takes
drivers smaller, so a light branch stays early once its drivers reach the
smallest size.

Pin buffer
----------

A clock buffer at the mclk pin, measured on signoff-4's tree database:

=============  ===================
pin buffer     latest mclk sink
=============  ===================
none           3.458 ns
clkbuf_16      3.597 ns
clkbuf_8       3.612 ns
clkbuf_4       3.684 ns
buf_8          3.559 ns
=============  ===================

``clkbuf_16`` was kept at every clock pin (mclk, aclk, rclk, sclk). With it the
pin, the buffer, the controller's gate and its select take 0.97 ns on the latest
path against 0.83 ns before.

Attempts on the insertion
-------------------------

================  =============================================  ===============
run               change                                         latest mclk sink
================  =============================================  ===============
clock-entry-1     pin buffers, sclk tree, controller chain       3.585 ns
clock-entry-2     trunk loads 0.12/0.22/0.30 pF, five roots      3.715 ns
clock-entry-3     no tap level, branch load 0.30 pF              3.828 ns
clock-entry-4     no tap level, branch load 0.25 pF, four roots  3.772 ns
(on -1)           inverting select mux2i_4, roots clkinv_16      3.638 ns
(on -1)           inverting select mux2i_4, roots clkinv_8       3.575 ns
(on -1)           roots removed, select drives the trunks        4.628 ns
================  =============================================  ===============

Lighter trunk loads multiply the trunk inverters at the hub (11 to 32), whose
inputs (38 fF each) load the roots to 0.39 to 0.43 pF. Without taps, 107 branch
inverters load the roots to 0.61 pF. The inverting select is slow into the
inverters' inputs (0.52 ns of slew at its output with clkinv_16 roots), and the
select alone on the hub's 0.6 pF takes 1.22 ns. None of the three designs beats
the tree as built, so the tree keeps its levels and the insertion stays above
3.5 ns with the pin buffer. The per-stage figures are in the specification
(Clock tree).

Skew, slew and sclk
-------------------

================  ==========================================  ==========  =========  ==========
run               change                                      mclk ins.   mclk skew  slew (tt)
================  ==========================================  ==========  =========  ==========
clock-tree-5      tree of signoff-4                           3.413 ns    0.538 ns   0.143 ns
clock-entry-5     delay cell (clkdlybuf4s25_1) at early       3.882 ns    0.573 ns
                  leaves
clock-entry-6     clkbuf_2 at early leaves, taken out again   3.606 ns    0.283 ns   0.197 ns
                  where it overshoots
clock-entry-7     leaf gates over their load cut again        3.670 ns    0.283 ns   0.142 ns
================  ==========================================  ==========  =========  ==========

The delay cell takes 0.61 ns at the slow corner and overshot the target on 194
leaves, which then set the insertion. A ``clkbuf_2`` adds about 0.2 ns and is
removed where it would make its leaf the latest: 1,185 leaves took one or more in
clock-entry-7. In clock-entry-6 the leaf gate ``u_rrb0.g2`` drove a flop 240 um
from its other two on 0.07 pF (0.197 ns at the typical corner, limit 0.150); the
tree stage now cuts any leaf gate over 1.25 times its load limit again (two
clones).

sclk now runs from its pin buffer through one ``clkbuf_16`` at each select, with
three repeaters on the 2.5 mm to the aclk controller, and delay buffers in front
of the early chains. In clock-entry-7 the three domains' registers take sclk at
4.17, 4.39 and 4.29 ns in shift (mclk, aclk, rclk). The controllers' flops take
their clock from a ``clkbuf_4`` behind ``clkdlybuf4s25_2`` delay buffers, within
0.22 ns of their domain's mean.

clock-entry-7 at the tree stage: aclk 3.002 / 0.214 ns and rclk 2.386 / 0.170 ns
(insertion / skew), worst setup slack mclk +0.185 ns after the stage's repair. A
global route of clock-entry-5 (hold repair in the three modes, then the repair at
global routing) had no overflow and ended at mclk setup +0.098 ns and hold
+0.104 ns in functional mode. The routed figures are in the record of the
closing run.
