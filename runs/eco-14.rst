Run eco-14: each clock growth judged on its own
===============================================

A trial of the ECO stage of commit 167503d (``flow/eco.tcl``; the trial ran
the same code with shorter comments) on the routed database of signoff-22
(release 1.5): its ``eco_input.odb`` and the final SPEF files, linked into a
scratch folder, with 8 threads. It decided how the ECO round's clock sizing
judges a growth.

Why
---

On release 1.5's layout the project's clock report put mclk's latest sink at
3.510 ns at the slow corner, against the specification's 3.5 ns, at
``u_decoder.u_chien.flip[43]``, behind the leaf gate ``g4523_1`` that the skew
round grew from sdlclkp_2 to sdlclkp_4. The round undid its growths only when
the domain's latest sink or skew got worse as a whole.

Three readings on signoff-22's databases, each in OpenROAD at the slow corner:

- The ECO round's own estimate, on the wires as routed before the round, each
  growth timed alone (a copy of the stage up to its clock sizing, with the
  latest of each driver's own sinks printed before and after its growth): the
  growth of ``g4523_1`` put its sinks 0.020 ns earlier (3.450 to 3.430 ns in
  the stage's terms). Five other growths of the skew round made their own sinks
  later, by 0.003 to 0.031 ns (``leaf_157_mclk_core``, ``u_decoder.g21_42``,
  ``u_decoder.g23_7``, ``u_decoder.u_chien.g4523_15``, ``u_encoder.g6839_1``),
  and the round kept them all.
- The path to ``flip[43]``, read on the database before the round and on the
  released one:

  ====================================  ======================  ======================
  item                                  before the ECO round    release 1.5
  ====================================  ======================  ======================
  ``g4523_1``                           sdlclkp_2 at            sdlclkp_4 at
                                        (1667.50, 919.36) um    (1676.70, 932.96) um
  wire from pad ``g4523_1_pad_1``       1.5 fF                  8.0 fF
  wire of the gate's output (2 sinks)   13.2 fF                 16.2 fF
  ====================================  ======================  ======================

  Legalisation, which moves only new and resized cells, had moved the larger
  gate 9.2 um across and one row up.
- A count of room in the row for each growth of the round (the nearest cells
  other than fill and decap on either side): 14 of the 100 growths tried had
  none, ``g4523_1`` among them; the others fit with a move of at most the
  growth, 0.46 to 2.30 um.

So the estimate saw a gain that the route took away: the estimate keeps the
old wires, and a cell without room in its row lands elsewhere.

Change
------

``grow_each`` grows each driver on its own and times it at once. It undoes the
growth:

- in the skew rounds, where the latest of the driver's own sinks comes no
  earlier;
- in either step, where the larger cell has no room in its row and its sinks
  arrive within 0.15 ns of their domain's latest (the move cost
  ``flip[43]`` 0.08 ns against the estimate; the margin is about twice that).

A driver undone is passed over in later rounds for the next one up.

Result
------

The stage's own lines::

    slew round 0: 286 clock pins over 0.140 ns at the typical corner, 81 drivers, 81 grown
    mclk round 0: leaf_157_mclk_core to _sdlclkp_2 undone, its latest sink 3.460 ns against 3.434 before
    mclk round 0: u_decoder.g21_42 to _sdlclkp_2 undone, its latest sink 3.442 ns against 3.439 before
    mclk round 0: u_decoder.g23_7 to _sdlclkp_2 undone, its latest sink 3.450 ns against 3.440 before
    mclk round 0: u_decoder.u_chien.g4523_1 to _sdlclkp_4 undone, no room in its row, its latest sink 3.430 ns against mclk's 3.534
    mclk round 0: u_decoder.u_chien.g4523_15 to _sdlclkp_2 undone, its latest sink 3.471 ns against 3.460 before
    mclk round 0: u_encoder.g6839_1 to _sdlclkp_2 undone, its latest sink 3.458 ns against 3.427 before
    mclk round 0: earliest 2.934 ns, latest 3.534 ns, 6 drivers grown
    mclk round 1: leaf_157_mclk_core_pad_1 to _clkbuf_4 undone, its latest sink 3.482 ns against 3.434 before
    mclk round 1: u_decoder.g21_42_pad_1 to _clkbuf_4 undone, its latest sink 3.476 ns against 3.439 before
    mclk round 1: u_decoder.g23_7_pad_1 to _clkbuf_4 undone, its latest sink 3.486 ns against 3.440 before
    mclk round 1: u_decoder.u_chien.g4523_1_pad_1 to _clkbuf_4 undone, its latest sink 3.487 ns against 3.450 before
    mclk round 1: u_decoder.u_chien.g4523_15_pad_1 to _clkbuf_4 undone, its latest sink 3.500 ns against 3.460 before
    mclk round 1: earliest 2.934 ns, latest 3.460 ns, 2 drivers grown
    mclk round 2: latest 3.460 ns, skew 0.526 ns, against 3.460 and 0.526 before; 2 drivers restored, stopped
    aclk round 0: earliest 2.689 ns, latest 3.008 ns, 0 drivers grown
    clock drivers grown: 87
    early clock nets padded: 3
    cells added, moved or resized: 94, locked around legalisation: 79013
    open nets: 0
    slew and load misses after the antenna repair: 0

Every pad taken a size larger made its own sinks later, as the clkbuf_4 pad
tried by hand on release 1.5's database had (3.523 ns). No slew growth was
undone. The round padded three nets of ``u_rrb0`` where release 1.5 padded
four; the fourth's sinks now arrive 0.496 ns before the latest.

The project's clock report on the trial's database (``STAGE=eco``), at the
slow corner::

    func:    PASS mclk insertion 3.459 skew 0.494 slew 0.239 network slew 0.568
             PASS aclk insertion 3.004 skew 0.329 slew 0.237 network slew 0.326
    capture: PASS mclk insertion 3.459 skew 0.494 slew 0.239 network slew 0.568

mclk's latest sink is now ``u_wdb1.read_pending``. At the typical corner in
func mode the worst clock-pin slew is 0.142 ns on mclk and 0.140 ns on aclk,
with no pin over 0.150 ns. The report was run in func and capture mode at the
slow corner and in func mode at the typical corner only; the release run
(signoff-23) runs all of it.

Against release 1.5's ECO round on the same database: mclk insertion 3.510 to
3.459 ns, skew 0.544 to 0.494 ns; worst setup slack after the round 0.148 ns on
mclk and 3.412 ns on aclk, worst hold slack 0.097 ns (the stage's figures).
