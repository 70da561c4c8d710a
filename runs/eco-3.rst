Run eco-3: the ECO round with the clock trunks closed
=====================================================

The ECO stage (``flow/eco.tcl``) repairs slew, load, setup and hold on the
routed database and routes the changed nets again. In runs signoff-2 and
eco-2 it left 16 of the 19 nets of the ``clock_trunk`` rule open. This run
traced the cause on the routed database of signoff-4 (``final.odb``, with the
stage's own extraction), changed the stage, and ran it once in full. Every
OpenROAD session used 4 threads, on a machine shared with other jobs.

Cause
-----

The rule survives ``write_db`` and ``read_db``. After ``read_db`` each of the
19 trunk nets returns ``clock_trunk`` from ``getNonDefaultRule``, the rule
still has 0.6 um width and spacing on met3 and met4, the wire paths still
carry the rule (0.6 um wide), every net keeps its guides (13 to 32), and a
shape check (below) finds all 19 connected.

The detailed router, started in a new session on that database with no change
at all, reports spacing errors on the trunks themselves::

    [INFO DRT-0199]   Number of violations = 676.
    Viol/Layer        met3
    Metal Spacing      676

    violation type: Metal Spacing
            srcs: net:clock_aclk_trunk_1
            bbox = (208.3100, 779.0900) - (208.9100, 779.4700) on Layer met3

Every one of them has a single trunk net as its source, and 672 are
0.38 x 0.60 um boxes at a jog where the trunk steps by one met3 track
(0.68 um). The gap is legal under the LEF spacing of met3 (0.3 um) and not
under the rule's 0.6 um. The route that wrote these wires ended with no
violation in its own session. To clear the errors the router rips the trunks up
and routes them again, and the rerouted trunks come out open. Neither the
router nor ``design_is_routed`` reports them, and no DRT message names them.
GRT-0183 and DRT-1231 did not appear in these runs.

Small runs
----------

One buffer was resized (``place12523``, ``buf_2`` to ``buf_4``) between
``global_route -start_incremental`` and ``-end_incremental``, the wires of its
two nets were destroyed, and fillers and the detailed route followed. Opens
were counted over every net by the shape check. The four runs differ only in
the handling of the 19 trunk nets:

=========================================  ==========  ==========  =====  ======  =====
trunk nets                                 violations  violations  trunk  trunk   time
                                           (first)     (last)      open   width   (min)
=========================================  ==========  ==========  =====  ======  =====
kept with the rule                         700         0           14     0.6 um  12.7
rule taken off (``setNonDefaultRule``)     26          0           1      0.3 um  11.3
wires destroyed, routed from guides        173         0           0      0.6 um  10.1
held as special wires                      23          0           0      0.6 um  10.9
=========================================  ==========  ==========  =====  ======  =====

No net other than a trunk was open in any of them. With the rule taken off,
the router wrote every trunk back at the LEF width, and
``clock_mclk_trunk_3`` still came out open. Routed from their guides, the
trunks close with the rule and follow nearly the same paths as before. Held as
special wires (the trunk wires copied into special boxes, the wire and guides
set aside and put back after the route), the trunks come back unchanged. That
variant was not taken, because wires routed beside a held trunk are only held
to the LEF spacing. The same shape check on the database of run eco-2 finds the
16 nets that sign-off listed as open there.

Fix
---

``flow/eco.tcl`` now:

* destroys the wires of every net with a non-default rule after the
  incremental global route, so that the detailed router routes them from their
  guides with the rule,
* checks every net after the route and the antenna rounds, and stops with an
  error if a pin is not reached by one connected piece of its net's wire, vias
  and pins (on the kept-rule run above it stops with 14 nets),
* applies the tie-cell padding to legalisation only, because the routed
  database already has one tie cell without it (``leaf_89_mclk_core_15665``,
  a ``conb_1``), which ``check_placement`` failed (``DPL-0033``), and
* extracts the saved result and reports slew, load, setup and hold on it.

Full run
--------

``openroad flow/eco_extract.tcl`` then ``openroad flow/eco.tcl`` on the same
database, as ``make eco`` runs them. Since signoff-4 repairs slew and load at
global routing, little was left to repair::

    before the repair: 27 slew and 0 load misses
    untouched: 4367 clock nets and 345 tree cells
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    cells added, moved or resized: 3, locked around legalisation: 75647
    trunk nets routed again: 19
    [INFO DRT-0199]   Number of violations = 189.    (then 8, 3 and 0)
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO DRT-0199]   Number of violations = 22.     (then 0)
    open nets: 0
    after the repair: 27 slew and 0 load misses
    worst slack min 0.062

The 19 trunk nets are closed at 0.6 um on met3 and met4. The slack and miss
figures are the stage's own reports, at the slow corner for setup, slew and
load and at the fast corner for hold (func mode), before the repair on the
extraction of ``final.odb`` and after it on the extraction of ``eco.odb``. The
clock figures are from ``scripts/clock_tree_report.tcl`` (func mode, slow
corner, extracted wires) on each database.

================================  ======  ======
figure                            before  after
================================  ======  ======
open nets (all nets)              0       0
slew misses                       27      27
load misses                       0       0
mclk worst setup slack (ns)       0.316   0.316
aclk worst setup slack (ns)       3.788   3.788
rclk worst setup slack (ns)       18.228  18.228
total negative slack (ns)         0       0
worst hold slack (ns)             0.042   0.062
mclk insertion, skew (ns)         3.478,  3.479,
                                  0.849   0.852
aclk insertion, skew (ns)         2.922,  2.923,
                                  0.292   0.292
rclk insertion, skew (ns)         2.139,  2.141,
                                  0.228   0.228
================================  ======  ======

The 27 slew misses are on the sclk pin's net, a clock net that the stage leaves
alone. The stage took 26.5 minutes at 4 threads (extraction 0.5, repair and
routing 26.0, of which two detailed routes with their pin access), with
7.8 GB peak memory.

Not checked
-----------

* Sign-off was not run on the result, and the stage stays out of the chain to
  GDS.
* The full run had only 3 cells to change. A database with hundreds of
  changes (signoff-1's, as in eco-2) was not run again.
* Hold is repaired in func mode only, as in eco-2.
* The extraction names internal nodes after their net, and many tree nets have
  the name of their driver, so ``read_spef`` drops part of those nets
  (``STA-1652 ... pin clock_aclk_tap_46:130 not found``, 1001 warnings). The
  stage's clock timing is therefore not exact.
* The spacing of the rule on the rerouted trunks rests on the router's own
  check.
