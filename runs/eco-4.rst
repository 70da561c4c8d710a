Run eco-4: the ECO clock step at the typical corner, and a trial on the insertion
=================================================================================

A trial of the ECO stage (``flow/eco.tcl``) on the routed database of signoff-6
(``eco_input.odb`` and ``final.spef`` from that run's ``eco_extract.tcl``), in a
scratch folder, with 8 threads. It tried two changes at once and stopped with an
error in the antenna repair. Nothing of it went into a release; it decided the
ECO stage of commit d6b9ba8.

Why
---

signoff-8 (the same database through the ECO of f8497e6) left 38 clock pins
between 0.150 and 0.164 ns at the typical corner, sign-off's lines::

    fail slew/func/tt_025C_1v80: 163.71 ps (at most 150), u_aclk_occ.u_gate_hold/GATE_N; 38 of 15562 pins over

Read on signoff-8's database at the typical corner, with its extraction, the pins
over 0.150 ns and their drivers are:

.. list-table::
   :header-rows: 1

   * - pins
     - driver
     - load (fF)
     - slew (ns)
   * - ``u_aclk_occ.u_gate_hold/GATE_N`` and ``u_select_hold/GATE_N``
     - ``or3_1 u_hold_or``
     - 17.5
     - 0.166
   * - 15 flops of each controller and its lockup buffer
     - ``clkbuf_4``
     - 50
     - 0.156
   * - ``u_dfi_sequencer.wr_count[12..15]``
     - ``sdlclkp_1``
     - 15
     - 0.157
   * - ``u_read_buffer.first[97]``, ``count[80]`` and others
     - ``sdlclkp_1`` and ``_2``
     - 15
     - 0.152

The ECO's clock step judged slew at the slow corner against 0.24 ns and on flop
and SRAM pins only, with the controllers apart. A leaf gate's slow-to-typical
ratio is 1.51 (0.2129 against 0.1406 ns), so a pin at 0.155 ns typical is near
0.234 ns slow and was not grown; the controllers' clock buffers and the or3 were
not looked at. At the typical corner 303 clock pins are over 0.140 ns, behind
86 drivers, and 57 are over 0.150 ns (this stage's extraction; sign-off counts 38).

The insertion: of 11760 mclk flop and SRAM clock pins, 3354 arrive later than
3.34 ns in the stage's terms, which carry no late derate (the project's clock
report reads 3.3% higher: 3.508 ns in the stage, 3.623 ns in the report on
signoff-8). The latest path at the slow corner::

     1    0.011    0.072    0.048    0.048 ^ mclk (in)
     9    0.034    0.086    0.254    0.302 ^ mclk_pin_buffer/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.007    0.080    0.321    0.623 ^ u_mclk_occ.u_gate.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     3    0.029    0.122    0.345    0.968 ^ u_mclk_occ.u_select.u_mux/X (sky130_fd_sc_hd__mux2_8)
     4    0.273    0.425    0.518    1.486 ^ root_mclk_core_1/X (sky130_fd_sc_hd__clkbuf_16)
     3    0.264    0.308    0.481    1.967 v clock_mclk_trunk_5/Y (sky130_fd_sc_hd__clkinv_16)
    14    0.192    0.216    0.337    2.304 ^ clock_mclk_branch_4/Y (sky130_fd_sc_hd__clkinv_16)
    10    0.074    0.353    0.554    2.859 ^ clock_mclk_tap_37/X (sky130_fd_sc_hd__clkbuf_4)

Changes tried
-------------

1. Slew: every clock pin of a flop, latch or SRAM, in every domain, is read at
   the typical corner (the stage now reads three corners), and the driver of each
   pin over 0.140 ns grows one size, whatever the cell: ``or3_1`` to ``or3_2`` to
   ``or3_4`` joins the size table.
2. Insertion: above each sink later than the earliest plus 0.5 ns or later than
   3.34 ns, the growable clock driver with the slowest output at the slow corner
   grows, up to six rounds, stopping when the latest sink gains nothing.

Result
------

The stage's own lines::

    slew round 0: 303 clock pins over 0.140 ns at the typical corner, 86 drivers, 86 grown
    slew round 1: 0 clock pins over 0.140 ns at the typical corner, 0 drivers, 0 grown
    mclk round 0: earliest 3.045 ns, latest 3.657 ns, 311 drivers grown
    mclk round 1: earliest 3.005 ns, latest 3.542 ns, 200 drivers grown
    mclk round 2: latest 3.547 ns, no gain on the round before; stopped
    cells added, moved or resized: 544, locked around legalisation: 76335
    [INFO ANT-0002] Found 13 net violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_request_queue.u_read_buffer.n6099_2
    Error: eco.tcl, 295 ODB-0373

======================================  ==============  ==============
figure                                  signoff-8 ECO   eco-4
======================================  ==============  ==============
clock pins over 0.140 ns typical, left  not measured    0 (before the route)
drivers grown                           12              597
mclk latest, stage's terms              3.508 ns        3.547 ns
cells resized                           10              544
antenna nets after the route            0               13, stopped
======================================  ==============  ==============

Diagnosis and fix
-----------------

- The slew step does what it should before the route: no pin is left over
  0.140 ns. It is kept.
- The insertion step is dropped. With a third of the domain over the target,
  growing the slowest driver above each late sink mostly grew leaf gates (their
  slow-corner output slew is the highest on the path), which loads the taps above
  them: the latest sink moved by 0.11 ns and then stopped, later than the skew
  rounds alone reach. The insertion is a property of the tree's structure (the
  tree stage is already 0.17 ns over, runs clock-entry-2 to -4) and stays open in
  the clock-final row.
- The route of 544 resized cells left 13 antenna nets, and the repair could not
  put a diode on a leaf gate's net, which the stage had marked dont-touch for
  the electrical and timing repair. The stage now releases the clock nets and
  their drivers after that repair and before the route.
