ECO 1 trials
============

The error-record ECO (eco/eco1, ``flow/eco_function.tcl``) was brought up on
release 1.1's routed database as run signoff-18 built it (SHA-256
ca225d93...). Each trial ran the script by hand at 8 threads in a scratch
folder, with the patched RTL synthesised by the project's synthesis script.
The cones were the same in every trial: ``scripts/eco_cones.py`` compared
34,759 end points of the two netlists and found 54 changed, the D inputs of
the 53 record registers and the enable of their clock gate, with 118 cells in
the new cones.

Synthesis of the patched RTL also changed the mapping of three untouched units
(check-line buffer, partial-write unit, write buffer) by 2 to 14 cells, since
their cells are numbered from a counter that the changed unit advances. Their
registers' next states simulate equal on 256 patterns, and the equivalence
check proves the result, so only the error log's cones are copied.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - what happened
     - fix
   * - eco1-1
     - 155 antenna diodes on the dead nets were removed with their gates.
       After the route, ``repair_antennas`` crashed in ``setDiodeLoc`` on 19
       violations: it names new diodes by their count (4,041 left, the highest
       ANTENNA_4196), and ANTENNA_4042 already existed.
     - The dead diodes are taken off their nets at once and removed after the
       antenna repair, so the repair numbers on from 4,196.
   * - eco1-2
     - Stopped on the Tcl error ``invalid command name "ITerms]"`` in a loop
       over every instance after legalisation; a rerun of the same code up to
       that loop passed. It is the same kind of error as run eco-7's
       ``"getId]"``, and its cause is not known.
     - The loop now walks the new cells only, since every other cell is
       locked.
   * - eco1-3
     - Antennas repaired in two rounds (20, 1, 0), but 22 clock trunk nets
       were open after the route: the router had ripped them up, as in run
       eco-3.
     - The trunks' wires are destroyed before the route and routed again from
       their guides, as the release's ECO round does.
   * - eco1-4
     - Routed with no open net and no antenna violation. The extraction found
       50 slew and load misses on the new nets (``last_addr[28]/D`` at 2.13 ns
       against 1.0 at the slow corner), because synthesis gave the cones
       ``inv_1`` and ``nor2_1`` and their nets cross the unit. Sign-off's
       equivalence check on this database failed 50 of 15,576 registers: the
       tree stage had cloned the record's clock gate into 13 gates, and only
       the first was given the new enable. The frozen check passed ports,
       pins, pin order, outline and clock tree, and listed the 16 removed
       buffers under placement.
     - ``eco_cones.py`` lists every register that a changed clock gate
       clocks, and the script moves the enable of each clone (66 pins in all).
       ``repair_design`` runs on the new nets at the placement estimate, with
       every other cell and net dont_touch.
   * - eco1-5
     - ``repair_design`` stopped on RSZ-3006: no buffer can go in ahead of a
       dont_touch load pin.
     - The loads of the new nets are left free.
   * - eco1-6
     - Repair resized 21 new cells and added 9 buffers, with margins of 20%
       on the placement estimate. Setup at global route +7.649 ns and hold
       +0.343 ns on the changed end points. After the route two new nets
       still missed the slew limit at the slow corner, ``eco1_g296/Y`` at
       1.30 ns and ``eco1_g285/Y`` at 1.09 ns, each loaded by antenna diodes
       that the route had added.
     - Margins of 50%.
   * - eco1-7
     - Repair resized 67 new cells and added 13 buffers; 18 diodes after the
       route, no antenna violation after one repair round, no open net, no
       slew or load miss at any corner. Its database was signed off with the
       ECO's configuration in a scratch folder. The clock report on it failed at the
       typical corner: ``u_error_log.snap_uncorrectable[2]`` and one other
       pin behind the snapshot's leaf gate ``u_error_log.g198_11``
       (``sdlclkp_1``) slew 0.154 ns against 0.150 on the flow's extraction
       rules, where release 1.1 had 0.136 ns at that pin. The gate's input
       slew went from 0.149 to 0.150 ns and its output from 0.136 to 0.154
       ns, so the leaf net's load grew. The router had routed that net
       again: its wires in the DEF differ from release 1.1's, on met1 to
       met3 of about the same length, beside the ECO's new nets. How much of
       the rise is wire and how much coupling was not split.
       Sign-off of the same database failed DRC on 3 of 7 items (``nwell.1``,
       ``nwell.2a``, ``hvtp.1``, ``hvtp.2`` at (1898.42, 1270.24) and two
       other places by the error log): the sites of the removed dead diodes
       were left empty. The session's last filler placement had kept them as
       taken; the same database filled in a new session took 228,618 fillers
       against 228,579.
     - Fillers are placed in a session of their own (``flow/eco_fill.tcl``).
       The clock-pin slew stays a listed miss: growing the gate is a change
       to the frozen clock tree, and a clock step after the route needs
       another route and extraction, which this ECO does not make.
