Release 1.5
===========

Release 1.5 is a new layout of release 1.4's RTL, with antenna diodes that
protect the gates as the wafer sees them. Its database is that of run
signoff-22 (runs/signoff-22.rst), built from the flow and RTL of commit
7b669dc; synthesis gives the netlist of release 1.4, byte for byte.

Antennas in release 1.4's GDS
-----------------------------

Measured on release 1.4's GDS with the cells' and the SRAMs' own gates,
diffusion and metal, one metal's side area over the gate area broke the
technology LEF's limit on 20 nets, while check_antennas, in the flow and in
sign-off, found none.

The cause is one value of the kit's cell LEF. ``sky130_fd_sc_hd__diode_2``'s
pin has ``ANTENNAGATEAREA 0.4347`` beside ``ANTENNADIFFAREA 0.4347``. A diode
has no gate, but check_antennas and repair_antennas add a pin's gate area to
the piece of net that it is on, so each diode seemed to divide the ratio as
well as raise the limit. On the wafer a diode only raises the limit: on the
metals the LEF's PWL gives 400 without diffusion, 2773.9 with one diode's
0.4347 um2 and 173.9 more for each further diode (400 per um2). On two cells
joined by 180 um of met3, the gate's 0.05 um2 reaching the driver only through
met4:

===============================  ===============================  =================
case                             check_antennas, kit's LEF        on the wafer
===============================  ===============================  =================
no diode                         5782.6 against 400, violated     5782.6 against 400
one diode beside the gate        596.5 against 2773.9, passes     5782.6 against
                                                                  2773.9
===============================  ===============================  =================

On release 1.4's worst net, ``net10377``, the diffusion at met3 is 4.78 um2,
eleven diodes' worth, and the ratio 9412.3 against 4512.7.

Run antenna-base rebuilt commit e236b76 (release 1.4's records) with ``make
gds THREADS=8`` on a fresh clone and an empty build folder. Its GDS has
release 1.4's checksum (5a25821dceaed346), so it is release 1.4's layout. On
it:

* the GDS antenna check (below) finds 20 nets, 19 on met3 and one on met4,
  each on the D or SCD pin of a flip-flop or the input of a placement buffer;
* OpenROAD's check_antennas, on a database read from its DEF with the
  corrected LEF, finds 41 nets, and sign-off's antenna check on that database
  (``--only antenna``) fails on the same 41. These are the 20 above, with the
  same ratios and limits to the second decimal (``net10377``: 9412.28 against
  4512.68 in both), and 21 nets into SRAM address and data pins, which the
  LEF states at the nominal 0.06 um2 of gate; on the SRAMs' own layout those
  21 pass.

The ten worst of the 20, from build/iecc/reports/gds_antenna.json of run
antenna-base:

==================================================  =====  =======  ======  =========
pin                                                 layer  ratio    limit   diffusion
                                                                            (um2)
==================================================  =====  =======  ======  =========
``u_dfi_port.dfi_wrdata[60]$_DFF_PN0_/D``           met3   9412.3   4512.7  4.78
``u_wdb0.rd_data[19]$_DFF_P_/D``                    met3   6751.1   5581.9  7.45
``u_aw_fifo.entries[5][20]$_DFF_P_/SCD``            met3   6340.8   5938.3  8.35
``place13100/A``                                    met3   5568.8   4512.7  4.78
``u_encoder.data[178]$_DFF_P_/D``                   met3   4758.7   3817.2  3.04
``u_request_queue.op_slot_row[0]$_DFF_P_/D``        met3   4603.1   3130.3  1.33
``u_dfi_port.dfi_wrdata[34]$_DFF_PN0_/D``           met3   4411.1   2773.9  0.43
``u_dfi_port.dfi_bank[1]$_DFF_PN0_/D``              met3   4388.1   2773.9  0.43
``u_axi_slave.ar_fifo_data[37]$_DFF_P_/D``          met3   4148.8   3130.3  1.33
``place11720/A``                                    met3   3425.3   2773.9  0.43
==================================================  =====  =======  ======  =========

All 20, from build/iecc/gds_antenna.log of run antenna-base (the pins named
are the gates of each piece)::

    met3 ratio 4758.7 against 3817.2 (diffusion 3.0429 um2, gate 0.159 um2) at [2070.102, 667.42]: net net14283 pins u_encoder.data[178]$_DFF_P_/D
    met3 ratio 9412.3 against 4512.7 (diffusion 4.7817 um2, gate 0.144 um2) at [2421.44, 678.3]: net net10377 pins u_dfi_port.dfi_wrdata[60]$_DFF_PN0_/D
    met3 ratio 4411.1 against 2773.9 (diffusion 0.4347 um2, gate 0.144 um2) at [2623.712, 713.66]: net net10110 pins u_dfi_port.dfi_wrdata[34]$_DFF_PN0_/D
    met3 ratio 4677.1 against 4177.9 (diffusion 3.9447 um2, gate 0.159 um2) at [1860.01, 766.02]: net net14217 pins u_encoder.data[28]$_DFF_P_/D
    met3 ratio 6751.1 against 5581.9 (diffusion 7.4547 um2, gate 0.159 um2) at [715.365, 795.095]: net net14046 pins u_wdb0.rd_data[19]$_DFF_P_/D
    met3 ratio 4148.8 against 3130.3 (diffusion 1.3257 um2, gate 0.159 um2) at [150.485, 825.015]: net net10819 pins u_axi_slave.ar_fifo_data[37]$_DFF_P_/D
    met3 ratio 4870.6 against 4869.1 (diffusion 5.6727 um2, gate 0.144 um2) at [2841.025, 822.295]: net net10417 pins u_dfi_port.dfi_wrdata[5]$_DFF_PN0_/D
    met3 ratio 2846.3 against 2773.9 (diffusion 0.4347 um2, gate 0.159 um2) at [2090.765, 871.935]: net u_decoder.u_chien.found[47] pins place13758/A
    met3 ratio 4638.1 against 4512.7 (diffusion 4.7817 um2, gate 0.159 um2) at [1101.55, 876.03]: net net14032 pins u_wdb0.rd_data[31]$_DFF_P_/D
    met3 ratio 3425.3 against 2773.9 (diffusion 0.4347 um2, gate 0.2475 um2) at [1836.63, 882.83]: net net11721 pins place11720/A
    met3 ratio 6340.8 against 5938.3 (diffusion 8.3457 um2, gate 0.159 um2) at [1125.47, 961.03]: net net16939 pins u_aw_fifo.entries[5][20]$_DFF_P_/SCD
    met3 ratio 4388.1 against 2773.9 (diffusion 0.4347 um2, gate 0.144 um2) at [2682.49, 966.62]: net net9902 pins u_dfi_port.dfi_bank[1]$_DFF_PN0_/D
    met3 ratio 4741.5 against 4699.5 (diffusion 5.2488 um2, gate 0.159 um2) at [2207.39, 1051.47]: net net11178 pins u_request_queue.op_slot_row[2]$_DFF_P_/D
    met3 ratio 4603.1 against 3130.3 (diffusion 1.3257 um2, gate 0.159 um2) at [1852.945, 1059.615]: net net11180 pins u_request_queue.op_slot_row[0]$_DFF_P_/D
    met3 ratio 3476.0 against 3304.2 (diffusion 1.7604 um2, gate 0.159 um2) at [2232.905, 1059.615]: net net10703 pins u_request_queue.op_slot_col[7]$_DFF_P_/D
    met3 ratio 3459.8 against 3295.5 (diffusion 1.7388 um2, gate 0.2475 um2) at [1668.19, 1105.34]: net net11766 pins place11765/A
    met3 ratio 5568.8 against 4512.7 (diffusion 4.7817 um2, gate 0.159 um2) at [1202.67, 1254.94]: net net16163 pins place13100/A
    met3 ratio 4670.7 against 4512.7 (diffusion 4.7817 um2, gate 0.159 um2) at [1256.387, 1257.66]: net net13103 pins place13102/A
    met3 ratio 3213.2 against 3121.6 (diffusion 1.3041 um2, gate 0.2475 um2) at [1413.39, 1263.62]: net net11815 pins place11814/A
    met4 ratio 3613.6 against 3308.5 (diffusion 1.7712 um2, gate 0.2475 um2) at [2277.46, 792.88]: net net11796 pins place11795/A

The mend
--------

flow/platform.tcl writes a run-time copy of the cells' LEF in which every
antenna cell's pin has no gate area, and which gives any other signal input
without a gate area the 0.06 um2 of the SRAMs' pins (none lacks one in
sky130_fd_sc_hd). Every stage from the floorplan reads the copy, and so does
the GDS stream. The SRAMs' copies kept their 0.06 um2 on every input.

Since the database's masters come from that copy, sign-off's antenna check
now judges diodes as the wafer does.

With the diode's true pin the repair needs more diodes and more rounds, and it
uses the router's jumpers as before:

==============================================  ====================  ====================
repair                                          antenna-base          release 1.5
                                                (release 1.4)         (signoff-22)
==============================================  ====================  ====================
global route, first check                       1,322 violations      1,322
jumpers (global route, all rounds)              393 on 360 nets       396 on 363 nets
diodes at global route, five rounds             3,599                 4,371
violations left after global route              10 pins on 2 nets     10 pins on 2 nets
nets violating after the first detailed route   100                   118
rounds and diodes after detailed routing        3 rounds, 303         3 rounds, 792
                                                diodes, 0 left        diodes, 1 net left
ECO round                                       0 found               4 nets, 60 diodes,
                                                                      then 0
diodes in the layout (iecc.def)                 3,902                 5,223
GDS antenna check                               20 nets               none on any layer
==============================================  ====================  ====================

The GDS antenna check
---------------------

``make antenna-gds`` (scripts/gds_antenna.py) is one of the project's own
checks. It reads the streamed GDS in KLayout and, for each of li1 and met1 to
met5, extracts the layout with the conductors up to that layer only, as the
wafer stands when the layer is etched: a driver's or a diode's diffusion counts
only where metal up to that layer joins it. In each piece so joined, the
layer's side area (perimeter times the technology LEF's THICKNESS) over the
gate area (poly over diffusion) must be within the LEF's
ANTENNADIFFSIDEAREARATIO at the piece's diffusion area. The cells' and the
SRAMs' own layout is read, metal fill counts with the metal of its mask, and
each finding is named by the DEF's instances, the LEF's pin shapes and the
DEF's nets.

What it leaves out: the cut layers' area ratios (contacts and vias). A piece
whose diffusion is above zero but under 0.0225 um2 is judged on the PWL's
rising line, which is more lenient there than the PWL's ramp; the smallest
output diffusion in the cells' LEF is 0.2756 um2 and a diode's is 0.4347, so
only a piece inside an SRAM could be that small. It takes about 15 minutes on
one thread for the whole block (855 s in signoff-22's own checks). Merging a
mask's drawing, pin and fill shapes into one layer first took over 50 minutes
on li1 alone, since the merge flattens the rows' abutting rails into the top
cell; the check now joins them unmerged and merges each piece's shapes in the
ratio.

``make antenna-test`` (tests/antenna, in CI) writes three small layouts: two
met3 pieces joined through met2 whose sum is over the limit and each piece
under it, a gate whose driver joins its met3 only through met4, and the same
with the driver joined through met2. The check fails the first two on met3 at
the gate's pin and passes the third. Two broken copies of the check, one
joining every layer at once and one without joining within a layer, each fail
the test. On the same cases check_antennas gives the same ratios to 0.2%.

The clock insertion
-------------------

mclk's latest sink arrives at 3.510 ns at the slow corner, against 3.459 ns on
release 1.4 and the specification's 3.5 ns, so the project's clock report fails
in func and capture mode. The sink, ``u_decoder.u_chien.flip[43]``, sits
behind a clkbuf_2 pad and a leaf gate that the ECO round grew from sdlclkp_2 to
sdlclkp_4 on this layout and not on release 1.4's; the pad drives the larger
gate 0.05 ns slower. The ECO round's own estimate of the latest sink before its
route was 3.471 ns. A clkbuf_4 pad, tried on the routed database on the same
wires, is slower still (3.523 ns). The figures are in runs/signoff-22.rst.
