Repeatable build (runs det-1 and build-1)
=========================================

Two fresh clones of one commit used to build different layouts. Synthesis wrote
the same cells under other net names and in another order each time, placement
followed the order, and the latest mclk sink before the balance moved by 0.11 ns
across three placements of one flow (runs clock-entry-8 to -11). A clean rebuild
of 86600c1 routed to 3.749 ns of mclk insertion where release 1.0 had 3.560 ns.

Cause
-----

Run det-1 wrote the design after each of the 32 commands of the synthesis script
(``write_rtlil``), in two separate Yosys 0.69 processes on the same inputs, and
compared the dumps. The first 10 were equal. The first that differed was the one
after ``splitnets``, which splits the multi-bit wires so that each flip-flop's
output keeps a name of its own. It adds the new wires to the module in the order
of their pointers, and the heap addresses differ from process to process. Sorted
line by line, the dumps stayed equal through ABC and the cell numbering, so the
logic was the same. ``rename -enumerate -pattern n%`` then numbered the wires in
their order in the module, and the netlist came out with other names and another
order.

Fix
---

The script now runs ``sort`` after each ``splitnets``, before the numbering and
before the netlist is written. Every module's wires and cells are then in name
order. ABC also takes its input in that order, so the mapped logic changed once:
59,788 cells at synthesis against 60,890 before, with the same 1,741 ``dfrtp``
and 13,653 ``dfxtp`` flip-flops.

Result
------

Two separate synthesis processes gave the same ``synth.v``. Then two fresh
clones of one commit (build-1, ``make cts THREADS=8``, run side by side) gave
equal files at every stage that was built:

=================  ==================================
file               MD5, both clones
=================  ==================================
synth.v            24f67dc9c7ad96f940a06f82c9a4322b
floorplan.odb      12c28ba1861790b77fcc7ce8afde7b8d
global.odb         944f64b53ee46a740e6a65deed2ce588
placed.odb         510fa31129f872ea3aacb21b9cb7b672
cts.odb            c89a50e26ebb9bc5ab21c8180d62ee90
=================  ==================================

These checksums are of the outline that the sorted netlist gave (2881.4 x
1819.7 um), which the floorplan then still derived from the synthesized area;
the outline is fixed again since, so later builds have other checksums.

``make signoff`` now writes the SHA-256 of the netlist and of every stage's
database, DEF and GDS into ``build/iecc/checksums.txt`` before the sign-off
command runs. The release run's record quotes them, with those of a second
clone. Placement and routing repeat only at one thread count; runs at other
counts are not expected to match.
