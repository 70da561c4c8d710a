Run eco-6: balance buffers out above the latest sinks
=====================================================

A trial of the ECO stage of commit 49c81ce (``flow/eco.tcl``) on the routed
database of signoff-9 (its ``eco_input.odb`` and ``final.spef``), in a scratch
folder, with 4 threads. It decided step 3 of the stage's clock repair.

Why
---

signoff-9 ended with mclk's insertion at 3.560 ns on extracted wires. Read on
its routed database at the slow corner with the late derate, 174 mclk sinks
arrive later than 3.5 ns and 1,113 later than 3.45 ns. 50 and 217 of them sit
behind a ``clkbuf_2`` that the tree stage put ahead of their leaf gate because
the leaf was early on placement parasitics. On the routed layout those leaves
are among the latest, and the latest path of the layout runs through one::

     6    0.066    0.141    0.457    8.970 v clock_mclk_tap_174/X (sky130_fd_sc_hd__clkbuf_8)
     1    0.004    0.046    0.223    9.194 v leaf_418_mclk_core_pad_1/X (sky130_fd_sc_hd__clkbuf_2)
     1    0.009    0.098    0.273    9.468 v leaf_418_mclk_core/GCLK (sky130_fd_sc_hd__sdlclkp_1)

Change
------

Step 3 of the ECO's clock repair takes out each balance buffer above a sink
later than 3.35 ns in the stage's terms (unscaled extraction, about 3% under the
clock report), unless the sink, 0.25 ns earlier without the buffer, would then
arrive ahead of the domain's earliest sink. The leaf gate joins the tap's net, whose wire is
destroyed and routed again with the rest of the change. Growing drivers above
the late sinks (run eco-4) loaded the taps above them; taking a buffer out
leaves the tap's load as it was.

Result
------

The stage's own lines::

    mclk round 0: earliest 3.008 ns, latest 3.460 ns, 0 drivers grown
    mclk: 117 balance buffers taken out above sinks later than 3.35 ns
    aclk: 0 balance buffers taken out above sinks later than 3.35 ns
    cells added, moved or resized: 75, locked around legalisation: 76733
    trunk nets routed again: 18
    open nets: 0
    after the repair: 0 slew and 0 load misses
    worst slack min 0.051

The route left 3 antenna nets, which one repair round closed. The project's
clock report on the result (``STAGE=eco``, slow corner, func)::

    insertion 3.532 ns at u_request_queue.log_addr[11]$_DFF_P_/CLK
    earliest  3.111 ns at u_dfi_port.captured_rddata[4]$_DFF_P_/CLK
    skew      0.422 ns

==========================  ===========  =====
figure                      signoff-9    eco-6
==========================  ===========  =====
mclk insertion (ns)         3.560        3.532
mclk skew (ns)              0.448        0.422
aclk insertion (ns)         3.142        3.142
worst mclk setup (ns, ECO)  0.518        0.522
worst hold (ns, ECO)        0.051        0.051
==========================  ===========  =====

The latest sink is now behind no balance buffer, so step 3 has done what it
can on this database; the rest of the insertion is the tree's. The trial
stopped at the ECO stage: no finish, stream or sign-off ran on it.

Step 3 was taken out of the flow again before any release run. The ECO times
and repairs hold in functional mode only, while the scan shift mode's hold was
repaired before routing. Without its buffer a leaf's flops take the clock up to
0.1 ns earlier at the fast corner, and signoff-9's worst shift hold there was
+0.104 ns, so a chain hop out of such a leaf can miss hold with nothing to
repair it. This trial did not time the shift mode.
