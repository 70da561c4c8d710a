Designed clock tree
===================

Every sink of mclk, aclk and rclk now lies exactly five cells below its clock
mux: a root clkbuf_16 beside the mux, a trunk clkinv_16 at a hub near the middle
of the domain, a branch clkinv_16, a tap clkbuf_16 and the leaf clock gate. The
trunk is built by ``flow/clock_trunk.tcl`` from the placed leaf gates: the taps
are placed at the centres of groups of leaf gates cut to 0.15 pF of pins and
wire at the slow corner, the branches at the centres of groups of taps cut to
0.30 pF, and the trunk inverters at the hub, each with a group of branches cut to
0.45 pF counted from the hub, so that far groups get fewer branches. Three roots
share the mclk trunks from west to east, and the select mux of each clock
controller is taken from mux2_4 to mux2_8 to drive them. The root and trunk nets
carry a non-default rule of twice the width and spacing on met3 and met4.
``flow/clock_balance.tcl`` then takes each driver, from the trunks down to the
leaf gates, a size smaller while every sink below it still arrives no later than
the latest sink of its domain. The picture, drawn by
``scripts/clock_tree_picture.tcl`` and ``scripts/clock_tree_picture.py`` in
klayout, shows the roots and their nets in red, trunks in magenta, branches in
cyan, taps in yellow and leaf gates in green, each net as lines from its driver
to its loads. The picture is now that of release 1.1's routed database (run
signoff-18), whose mclk tree has five roots, trunks cut at 0.35 pF and its hub
halfway between the middle of its branches and the select mux
(runs/clock-sinks.rst).

.. image:: clock-tree.png

Cause
-----

On this netlist, before the chains were stitched, the stock builder reached
4.78 ns on mclk with a skew of 0.69 ns, and its leaf gates drove up to 32 flops
with 0.40 ns of slew at the typical corner. A first designed trunk of clkbuf_16 stars from one hub still
took 4.06 ns. A clkbuf_16 takes about 0.3 ns before any load at the slow corner
with the late derate, and the trunk to the far east and west ends of the band,
1.3 mm of met3 from the hub, put 0.41 pF on one buffer::

    root_mclk_core      clkbuf_16   out 1.417 slew 0.587
    clock_mclk_trunk_7  clkbuf_16   out 2.381 slew 0.662
    clock_mclk_branch_15 clkbuf_16  out 3.113 slew 0.245

The parasitic estimate also took the root net, which synthesis made, as a signal
net, and so estimated its vertical run on met2, with 0.87 kOhm where met4 gives
0.17 kOhm. Every net of the clock network is now marked as a clock net before the
tree is built.

Fix
---

A clkinv_16 drives 0.4 pF in about 0.45 ns where a clkbuf_16 takes 0.7 ns, so the
two long-wire levels are inverters and the two many-load levels buffers. Leaf
gates are cut to 0.038 pF, after 0.044 pF left twelve clock pins at 0.158 ns at
the typical corner, and size matching took the mclk skew from 0.59 to 0.48 ns on
the earlier placement. Setup repair after the tree took mclk from -0.275 to
+0.093 ns with one resized cell. The latest mclk path of the final run::

    u_mclk_occ.u_select.u_mux   mux2_8      out 0.827
    root_mclk_core_1            clkbuf_16   out 1.388
    clock_mclk_branch_9         clkinv_16   out 2.418
    clock_mclk_tap_81           clkbuf_16   out 2.915
    leaf_158_mclk_core          sdlclkp_4   out 3.412

.. list-table:: mclk stages on the latest path at the slow corner, against the budget
   :header-rows: 1

   * - stage
     - measured
     - budget
   * - pin, controller gate and mux
     - 0.83 ns
     - 0.8 ns
   * - root, trunk and branch
     - 1.59 ns
     - 1.4 ns
   * - tap and leaf gate
     - 0.99 ns
     - 1.0 ns
   * - margin
     - 0.09 ns
     - 0.3 ns

Results
-------

The figures come from ``scripts/clock_tree_report.tcl`` on placement parasitics,
at the slow corner (ss_100C_1v60 with the 5% late derate) and the typical one.
The script fails where insertion is over 3.5 ns, skew over 0.6 ns or a clock-pin
slew at the typical corner over 0.150 ns. On the stock tree it failed all three.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - designed tree
   * - mclk insertion, slow
     - 4.783 ns
     - 3.413 ns
   * - mclk skew, slow
     - 0.689 ns
     - 0.538 ns
   * - aclk insertion, slow
     - 3.624 ns
     - 3.002 ns
   * - aclk skew, slow
     - 0.580 ns
     - 0.289 ns
   * - rclk insertion and skew, slow
     - 2.443 ns, 0.478 ns
     - 2.168 ns, 0.266 ns
   * - worst clock-pin slew, typical (mclk, aclk, rclk)
     - 0.396, 0.379, 0.366 ns
     - 0.143, 0.139, 0.135 ns
   * - setup slack, slow (mclk, aclk)
     - +0.504, +3.015 ns
     - +0.093, +2.836 ns
   * - hold slack, fast (mclk, aclk, rclk)
     - not run
     - -0.041, -0.045, +0.057 ns
   * - tree cells
     - 250 buffers
     - 290 drivers

The stock tree ran on the placement before the scan chains were stitched, the
designed tree on the current one, whose placed setup slack was already only
+0.046 ns on the read buffer's ``done`` registers. The tree step took 3 to 4
minutes on 8 threads, most of it in size matching, and the two report corners 1
to 4.5 minutes, as the machine's load varied.

Open and unchecked
------------------

- Every figure rests on placement estimates and on the SRAMs' typical-only view.
  The tree is not routed: the non-default rule, the branch wires that cross the
  SRAM rows to their far clock pins and the crowding at the hub are unchecked.
- The mclk margin is 0.09 ns, not the planned 0.3 ns, and the setup slack after
  the tree is +0.093 ns.
- Hold at the fast corner fails by up to 45 ps on port inputs
  (``u_dfi_port.captured_rddata[1]``) and in the AXI slave, and is left to the hold
  repair after routing.
- aclk arrives 0.41 ns before mclk, though the SoC assumes 3.5 ns on both. In shift
  mode sclk reaches the ring registers at 4.19 ns and mclk's latest at 5.23 ns, a
  spread of 1.03 ns, inside the 1.2 ns window at 40 ns. The sclk pin net to the
  aclk controller on the west edge is not buffered.
- Capture mode and the fast and typical corners in shift mode were not reported.
