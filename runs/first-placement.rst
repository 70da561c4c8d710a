First placement of the RTL
==========================

The whole RTL was synthesized at CHIEN_WIDTH 72 and taken through floorplan,
global placement, repair and a trial clock tree at the slow corner
(ss_100C_1v60) with 5% derates, 3% setup uncertainty, every flop a scan flop
and the clock gates in place. Hold, routing and DRC were not run.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 54,754 (13,740 flip-flops, 391 clock gates)
   * - standard-cell area after synthesis
     - 0.49 mm2
   * - macro area
     - 1.72 mm2
   * - core, at 45% starting utilization
     - 2803.2 x 1754.4 um
   * - die
     - 2843.7 x 1797.9 um
   * - utilization after placement and repair
     - 49%

The request queue with its buffers (19,200 cells), the decoder (9,000) and the
encoder (6,700) make up most of the logic. The planned 38,000 cells are
exceeded at the smallest width that keeps the decode cadence at 4 cycles.

Timing
------

Worst setup slack, ideal clocks before the tree and propagated after it::

    stage     mclk     aclk     rclk     tns
    placed    +2.162   +3.447   +18.762  0.000
    cts       +1.871   +3.369   +18.738  0.000

The closest endpoints after placement, by unit::

    from              to                endpoints  worst  worst path
    u_request_queue   u_request_queue   151        2.162  rif_rp[1] -> u_check_buffer.states[14]
    u_dfi_port        port dfi          94         2.417  dfi_wrdata[6] -> dfi_wrdata[6]
    port dfi          u_dfi_port        21         2.421  dfi_rddata_valid -> captured_rddata_valid
    u_mask            u_mask            3          2.681  u_sram/dout1[7] -> rd_data[7]
    u_request_queue   u_clb1            5          2.817  rif_rp[1] -> u_clb1.u_sram/din0[11]

Trial clock tree
----------------

The first tree was built by the stock builder over every flop, gate and SRAM
pin. It treated the 443 clock gates and SRAM pins of mclk as macros, built them
a tree apart from the 1,688 plain flops, padded the flops' side with chains of
delay buffers, and also buffered the pin net inside the clock controller::

    mclk: insertion 6.606 ns, skew 1.575 ns
    aclk: insertion 4.265 ns, skew 0.369 ns

Every flop and SRAM clock pin now hangs from a leaf cell: a clock gate of at
most 32 flops within 150 um, or, for flops without an enable, a gate of the
same kind with its enable tied high, so that both see the same leaf delay. A
root buffer sits beside each controller's select mux, and the tree is built
only from there to the leaf cells::

    mclk: insertion 4.861 ns, skew 0.744 ns
    aclk: insertion 3.583 ns, skew 0.501 ns

.. list-table:: mclk stages on the latest path, against the budget
   :header-rows: 1

   * - stage
     - measured
     - budget
   * - pin, controller gate and mux
     - 0.71 ns
     - 0.8 ns
   * - root buffer and trunk, seven levels of clkbuf_16
     - 2.95 ns
     - 1.4 ns
   * - leaf gate driving 32 flops
     - 0.70 ns
     - 1.0 ns

The trunk misses its budget by 1.5 ns: the builder splits in two at each
level, and each clkbuf_16 stage costs 0.4 to 0.5 ns at the slow corner. The
leaf gate's output slew of 0.50 ns at the slow corner also leaves the typical
corner's 150 ps clock slew limit in doubt. Neither figure is signed off: the
parasitics are placement estimates.

Run times
---------

On 8 threads: synthesis 1 minute, floorplan 8 seconds, global placement with
timing-driven repair 10.7 minutes, repair and legalization 30 seconds, trial
tree 32 seconds. The first attempt at global placement spent over 15 minutes
in parasitic reduction of the unbuffered test_se net with 14,000 loads, so the
scan enables of the flops stay open until the chains are stitched.

Checks
------

The flow checks first failed in every mode on one endpoint, the first stage of
the mrst_n synchronizer: an input with no input delay is not timed by its
set_max_delay unless the timer gives it a default arrival clock, which the flow
now does. They then passed in all three modes on the global placement, with
27,488 scan pins open until stitching. The floorplan rules passed except for the chains,
which are not stitched yet. On a copy of the database with u_mask turned to R0,
a DFI pin moved to the west edge and a soft blockage removed, they failed on
the macro's orientation, its top edge, 9,768 cells within its halo and the pin
sides. The removed blockage lay along the die edge, where the rules do not look.

A trial ``signoff run --early`` on the placed database, with the entries of
``flow/signoff_proposal.toml``, passed lock, sdc (35 items), exceptions and the
tap rule, and failed one item of constrained::

    fail crossings/shift: sclk to mclk: no bound on the paths to u_mclk_occ.u_hold_or/C;
         sclk to aclk: no bound on the paths to u_aclk_occ.u_hold_or/C

In shift, each clock controller's clear flop runs on sclk and feeds the OR gate
that forms its latches' enable from the functional clock. A set_max_delay to
that pin is taken by the timer as an internal endpoint with a warning, and the
item still fails, so the path is left open for the controller's design.
