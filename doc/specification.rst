Lurion-IECC specification
=========================

``iecc`` is the inline ECC data path of a space-grade SoC's SDR SDRAM
controller. The board carries a 64-bit SDRAM with no check devices, so the
block stores a check slot for every 256-bit data word in a carved-out region of
each bank. It takes AXI4 requests on aclk and drives a DFI-style 1:1 port to the
SDRAM PHY on mclk. It is one flat level in sky130_fd_sc_hd with seven SRAM
macros of the kit, closed at 83.3 MHz in functional, scan shift and at-speed
capture modes.

The ports, registers and visible behaviour are in the interface chapter. The
signals between units are in the unit contracts chapter. This chapter gives the
plan, and derives its sizes and margins.

Code and storage
----------------

A 256-bit word is protected by a binary BCH code over GF(2^9) with t = 2. Two
minimal polynomials of degree 9 give 18 check bits, so the codeword is 274 bits,
a shortened form of the 511-bit code. An overall parity bit over the 274 bits
raises the distance from 5 to 6, which detects every 3-bit error. The 19 check
bits are padded to a 32-bit slot, and eight slots form a 32-byte check line for
a group of eight consecutive words (256 bytes).

A check line is one eighth of its group, so check rows take one ninth of each
bank. With 8192 rows, 7281 rows hold data (7281 / 8 rounds up to 911 check
rows, and 7281 + 911 = 8192). The check line of a group in bank ``b`` is kept
in bank ``(b + 2) mod 4``, so its row activation overlaps the data bursts of
bank ``b`` and of the following group in bank ``b + 1``.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``axi_slave``
     - aclk
     - AXI4 channels, packing of narrow transfers, responses in order
   * - ``async_fifo`` (5)
     - aclk, mclk
     - AW, AR, W, B and R crossings with Gray pointers
   * - ``request_queue``
     - mclk
     - separate read and write queues, bursts split into word operations
   * - ``write_buffer``
     - mclk
     - write data buffer (WDB) and byte masks, 128 words
   * - ``partial_write``
     - mclk
     - read, correct, merge, encode and write; owns the hazard table
   * - ``encoder``
     - mclk
     - 256-bit parallel check-bit trees
   * - ``syndrome``, ``berlekamp_massey``, ``chien``
     - mclk
     - the decoder
   * - ``check_buffer``
     - mclk
     - check-line buffer (CLB), 64 lines, 4 ways of 16 sets, write-through
   * - ``dfi_sequencer``
     - mclk
     - initialisation, refresh, row management, command timing, memory clear
   * - ``dfi_port``
     - mclk
     - DFI registers at the pins
   * - ``read_buffer``
     - mclk
     - read return buffer (RRB), 128 words
   * - ``error_log``, ``register_bank``
     - mclk
     - error counters and snapshot, configuration
   * - ``ring_node``
     - rclk
     - register ring node
   * - ``clock_controller`` (2)
     - mclk, aclk
     - on-chip clock controllers
   * - ``reset_control``
     - all
     - reset synchronisation, drain and forwarding

Throughput
~~~~~~~~~~

A sequential read needs, per group, 32 data beats and one check-line burst of 4
beats, so the DFI carries 8 words in 36 mclk cycles (432 ns, 593 MB/s). The AXI
side moves 8 bytes per aclk cycle (600 MB/s), a close match. The decoder takes
a word every ``ceil(274 / W)`` cycles, where ``W`` is the number of Chien
positions searched per cycle. With ``W`` from 69 to 137 the cadence is 4 or
less, so the decoder (8 words in 32 cycles or less) never throttles the DFI.
Below 69 the cadence is 5 and the goal of 36 cycles is lost. ``W`` is 69, the
smallest width with a cadence of 4, which searches the fewest positions per
cycle.

Read latency
~~~~~~~~~~~~

From the last data beat at the DFI pins (edge 0) to the word's done flag in the
RRB the latency is 15 mclk cycles, at ``W`` = 69 and at 72 alike:

.. list-table::
   :header-rows: 1

   * - edges
     - stage
   * - 1
     - DFI capture register (``dfi_port``)
   * - 2
     - returning-beat register (``request_queue``), the decoder's input
   * - 3 to 10
     - decoder: syndrome, Berlekamp-Massey, Chien search and correction, the
       corrected word at its output with ``dec_out_valid``
   * - 11
     - the RRB's word register
   * - 12 to 15
     - the word's four 64-bit beats written into the RRB, the done flag with
       the fourth

The requirements bound this latency at 11 cycles with the planned Chien width,
so the design misses the bound by 4 cycles. The read throughput does not depend
on it. The raw word travels with its syndrome in
256-bit pipeline registers, so three words are in flight without a stall.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_wdb0``, ``u_wdb1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - write data, 512 beats of 64 bits
   * - ``u_mask``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - 455.3 x 446.46
     - byte strobes, one byte per beat
   * - ``u_rrb0``, ``u_rrb1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - read return, 512 beats of 64 bits
   * - ``u_clb0``, ``u_clb1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - check lines, 256 beats of 64 bits

The seven macros cover 1,722,852 um2. Every SRAM is on mclk behind a wrapper.
The macros give read data about 0.5 ns after the falling edge in their typical
Liberty, which is the only view, so it is derated by 10% and each read is
captured in a flip-flop beside the macro at the next rising edge.

Size
----

At ``W`` = 69 the block has 60,883 standard cells (549,351 um2) at synthesis,
besides the seven macros. The plan put the block at about 38,000 cells and
0.45 mm2 of cells, as one figure for the whole block with none for each unit.
The synthesized block exceeds it by 60% in cells and 22% in area.

The table is generated by ``python3 scripts/unit_size.py BUILD`` after
``make synth BUILD=BUILD`` and is not edited by hand. The script runs the
synthesis script up to the step that flattens the design, so that each unit is
mapped alone as in the flow, and counts every unit with its submodules, at the
areas of the slow corner's Liberty. The last column counts the cells of the
flat netlist by the unit name that begins each cell name. The figures are from
a run of both commands on the RTL of the freeze (commit a52a10c).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - flip-flops, latches and clock gates
     - cells in the flat netlist
   * - ``read_buffer``
     - 11,419
     - 106,727
     - 3,438
     - 10,189
   * - ``async_fifo`` (5)
     - 8,824
     - 95,205
     - 3,330
     - 8,272
   * - ``encoder``
     - 6,763
     - 36,082
     - 279
     - 6,763
   * - ``chien``
     - 5,493
     - 39,550
     - 635
     - 5,493
   * - ``check_buffer``
     - 5,204
     - 49,271
     - 1,498
     - 5,204
   * - ``axi_slave``
     - 4,906
     - 50,689
     - 1,657
     - 4,897
   * - ``dfi_sequencer``
     - 4,822
     - 42,273
     - 1,104
     - 4,576
   * - ``write_buffer``
     - 4,471
     - 40,641
     - 1,277
     - 4,314
   * - ``request_queue`` own logic
     - 3,555
     - 38,846
     - 1,405
     - 3,516
   * - ``partial_write``
     - 1,898
     - 17,669
     - 521
     - 1,798
   * - ``syndrome``
     - 1,855
     - 9,657
     - 22
     - 1,855
   * - ``ring_node``
     - 917
     - 9,672
     - 293
     - 917
   * - ``decoder`` own logic
     - 814
     - 15,994
     - 794
     - 814
   * - ``berlekamp_massey``
     - 663
     - 4,543
     - 61
     - 663
   * - ``reset_control``
     - 572
     - 5,152
     - 169
     - 572
   * - ``error_log``
     - 434
     - 6,375
     - 229
     - 434
   * - ``dfi_port``
     - 160
     - 3,682
     - 160
     - 160
   * - ``sram_512x32`` (4)
     - 144
     - 2,753
     - 136
     - 144
   * - ``clock_controller`` (2)
     - 118
     - 1,306
     - 46
     - 118
   * - ``register_bank``
     - 104
     - 2,260
     - 86
     - 104
   * - ``sram_256x32`` (2)
     - 72
     - 1,376
     - 68
     - 46
   * - ``sram_1024x8``
     - 12
     - 208
     - 10
     - 12
   * - ``clock_mux``
     - 1
     - 15
     - 0
     - 1
   * - top level
     - 3
     - 11
     - 0
     - 21
   * - standard cells
     - 63,224
     - 579,959
     - 17,218
     - 60,883
   * - SRAM macros (7)
     - 7
     - 1,722,852
     - 0
     - 7

Counted unit by unit, the block has 63,224 standard cells and 579,959 um2,
which is 2,341 cells (3.7%) and 30,608 um2 (5.3%) more than the flat netlist.
After flattening, the flow removes registers and logic whose outputs no other
unit reads. Most of them carry the AXI ID kept with each entry of the read
buffer, the write buffer, the partial write and the R FIFO, the sequencer's
operation tags and the check-line wrappers' read bits above the 19 check bits.
The top level gains the tie cells and buffers that the flow adds to the flat
netlist.

Most of the cells are in the request path and the FIFOs, which keep their
state in flip-flops:

* ``read_buffer`` keeps a status in flip-flops for each of its 128 words
  (beat count, first beat, response, error and done flags), as the plan asks.
  Tracking all 128 words rather than 32 raised the block from 52,880 to 60,888
  cells (run record "Chien width").
* The five FIFOs keep 3,088 payload bits in flip-flops, each entry behind a
  read multiplexer (AW and AR 8 x 46, W 16 x 73, B 8 x 6, R 16 x 71).
* ``check_buffer`` keeps the tag, state and age of each of its 64 lines
  (1,216 bits) and compares four ways at each access.
* ``write_buffer`` and the request queue's own logic keep 16-entry descriptor
  and read issue queues and the 256-bit staged word. ``dfi_sequencer`` holds
  two 256-bit words in flight with the state of each bank and its timers, and
  ``axi_slave`` keeps 16 burst descriptors for each direction and the packing
  registers.

The codec has 15,588 cells in the flat netlist. The encoder computes 19 parity
trees over the 256 data bits in one cycle, and ``syndrome`` forms the
syndromes of each read word from similar trees. ``chien`` tests 69 positions per cycle with constant GF(2^9)
multipliers and holds the word under correction, and the decoder's own logic
is its 256-bit pipeline registers. At the first placement (``W`` = 72) the
request path with its buffers had about 19,200 cells, the decoder 9,000 and
the encoder 6,700 (run record "First placement of the RTL", Size). In the flat
netlist of the table they have 25,021, 8,825 and 6,763.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches its registers through
   * - mclk
     - 12.0 ns
     - ``u_mclk_occ``
   * - aclk
     - 13.333 ns
     - ``u_aclk_occ``
   * - rclk
     - 40 ns
     - ``u_rclk_mux`` (sclk when ``test_mode``)
   * - sclk
     - 40 ns
     - the three above

Each clock controller is a library clock gate on the functional clock followed
by a clock mux to sclk. Clock gating inside the domains uses
sky130_fd_sc_hd__sdlclkp with its test enable on ``test_se`` qualified by
``test_mode`` (their AND), inserted at synthesis. The controllers' own gates have
the test enable tied low. Every flip-flop is a scan flip-flop on one of 16 chains, each chain
inside one clock domain.

The crossings are the five FIFOs (Gray pointers), the ring-to-mclk
request/acknowledge handshake with held data, and the reset synchronisers. Each
is bounded by a maximum delay of one mclk period, 12 ns.

Resets
------

``arst_n`` and ``rrst_n`` assert asynchronously and release synchronously in
their domains. ``mrst_n`` is synchronised, and the sequencer finishes the word
in progress before the mclk logic enters reset, so the SDRAM never holds a
half-written word. A reset of one domain is forwarded through synchronisers to
the other side of every crossing it touches, and the FIFO pointers are cleared
only once both sides are known to be in reset.

Timing budgets
--------------

The targets hold at the slow corner (ss, 1.60 V, 100 C) with 5% on-chip
variation, and hold also at the fast corner.

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - uncertainty
     - left inside
   * - DFI input to first flip-flop
     - 7.8 ns (65% of 12.0)
     - 0.36 ns
     - 3.84 ns
   * - DFI flip-flop to output
     - 7.8 ns
     - 0.36 ns
     - 3.84 ns
   * - AXI input or output
     - 5.33 ns (40% of 13.333)
     - 0.40 ns
     - 7.60 ns
   * - ring input or output
     - 18.0 ns (45% of 40)
     - 1.2 ns
     - 20.8 ns

Port budgets count from the mean clock arrival at the registers, so the DFI
flip-flops sit within 50 um of their pins and nothing stands between a pin and
its flip-flop.

Clock tree
~~~~~~~~~~

The insertion delay from the clock pin to every register and SRAM clock pin,
clock controller included, is at most 3.5 ns at the slow corner with the late
derate, and the skew within mclk and within aclk is at most 0.6 ns, port
registers included. The tree aims at 3.35 ns once routed and extracted, which
leaves 0.15 ns under the limit. The figures below are taken with the late derate
of 5%, like the target.

Every clock pin drives its logic through one ``clkbuf_16`` at the pin. Behind
the controller's gate and select, root buffers drive the wire to a hub, where
trunk inverters drive the long wires out to branch inverters, taps and the leaf
clock gates. Each level is cut to a load at the slow corner, pins and wire:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - load per driver
   * - root (mclk: five, aclk and rclk: one)
     - clkbuf_16
     - a fifth of the trunks, west to east
   * - trunk, at the hub
     - clkinv_16
     - 0.35 pF on mclk, 0.45 pF on aclk and rclk
   * - branch
     - clkinv_16
     - 0.30 pF
   * - tap
     - clkbuf_16
     - 0.15 pF
   * - leaf clock gate
     - sdlclkp
     - 0.032 pF, at most 32 flip-flops

The hub lies halfway between the middle of the branch inverters' extent and the
select mux. The mclk pin stands at the west end of the north gap, the point of
the gap nearest the middle of its sinks, so its root wires run about 350 um
south to the hub. The mclk sinks span the whole die from the RRB and write
buffer in the west to the DFI flip-flops in the east, so the trunks run up to
1.4 mm.

Before the balance, the driver on the latest sink's path that is slowest against
the median of its level is split in two, its loads halved by location, and a
split that does not bring the latest sink of the whole domain forward by 2 ps is
undone, so that a split which delays a sibling under the same parent is not kept.
The stages of the latest mclk sink at the tree stage of the release run
(signoff-18), after that relief, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - measured
   * - pin, pin buffer, clock gate and select
     - clkbuf_16, sdlclkp_4, mux2_8
     - 1.01 ns
   * - root and trunk, 1.1 mm on met3 and met4
     - clkbuf_16, clkinv_16
     - 1.04 ns
   * - branch, tap and leaf clock gate
     - clkinv_16, clkbuf_16, sdlclkp_4
     - 1.36 ns
   * - total
     -
     - 3.41 ns

Routed and extracted, with the ECO round's growth of the drivers of slow clock
pins, the mclk insertion came to 3.456 ns and the skew to 0.509 ns in that run,
so the routed nets added 0.05 ns and the aim of 3.35 ns was not reached.

aclk has one root, and its latest sink arrived at 3.07 ns at the same stage
(3.068 ns routed), so its trunks stay at 0.45 pF.

Before this plan, three roots and trunks of 0.45 pF at the middle of the extent
gave 3.69 ns on the placement of run build-1 (run tree-1). The 20 latest sinks then hung
from one trunk that ran 1.26 mm east from the hub to the DFI flip-flops, after
760 um of root wire (record of the tree runs).

Branches with a light load arrive early. The tree stage first takes their
drivers to smaller sizes, then puts ``clkbuf_2`` cells in front of any leaf gate
still more than 0.2 ns ahead of the latest sink, and takes out any that would
make its leaf the latest. A leaf gate whose flip-flops placement has spread
beyond 1.25 times the leaf load limit is cut again before the tree is built.

Each controller's own flip-flops (its pin synchronisers and mode state) run on
a second mux of the functional clock and sclk. A ``clkbuf_4`` beside them
drives them, behind ``clkdlybuf4s25_2`` delay buffers added until they arrive
within 0.2 ns of the domain's mean sink arrival, so that in shift mode they take
sclk near the other port registers. Each scan lockup latch takes its clock
through a small buffer of its own.

sclk reaches the three selects (both controllers and the ring's mux) from its
pin buffer through one ``clkbuf_16`` at each, with a repeater every 700 um on
the 2.5 mm to the aclk controller. In shift mode every register runs on sclk,
and sign-off holds the port registers to 2% of the 40 ns period (0.8 ns) or
300 ps of their mean arrival. Delay buffers in front of the earlier selects bring each
domain's mean arrival within 0.25 ns of the latest domain's, which leaves most
of that window to the skew within each domain.

Floorplan
---------

The outline was sized from the synthesized area at 45% starting utilization,
counted as standard cells plus macros over the core, and an aspect ratio of
1.6:1, and is fixed since the RTL freeze: ``flow/floorplan.tcl`` sets it and
reports the utilization of the netlist at hand. The figures below are from the
synthesis of run signoff-1.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells at synthesis (60,888 cells)
     - 0.549 mm2
   * - Macros (four 512x32, one 1024x8, two 256x32)
     - 1.723 mm2
   * - Core area, (0.549 + 1.723) / 0.45
     - 5.049 mm2
   * - Core width, sqrt(5.049 mm2 x 1.6)
     - 2842.3 um, 2842.8 um on the site grid
   * - Core height, 5.049 mm2 / width
     - 1776.0 um, 1778.9 um on whole rows
   * - Die, core plus a 20 um margin on each side
     - 2883.3 x 1822.4 um (5.255 mm2, 1.58:1)

The north row needs 2805.8 um of the die's width: two 512x32 macros (683.1 um
each), two 256x32 macros (479.8 um each), 60 um from each die edge, two 60 um
channels and the 240 um gap for the north pins. The width is therefore set by
the area and not by the row, and the gap comes out 317.7 um wide. The die aspect ratio is slightly below 1.6 because the
margin adds the same 40 um to both sides.

Data flows west to east for writes and east to west for reads.

* North row, its top 60 um below the core edge: ``u_rrb0``, ``u_rrb1``, a gap
  for the north pins, the mclk pin at the gap's west end with its clock
  controller, then ``u_clb0`` and ``u_clb1`` near the DFI corner.
* South row, at least 60 um above the core edge: ``u_wdb0``, ``u_wdb1``, ``u_mask``
  from the west edge. The corner east of ``u_mask`` is left free, and the placer
  does not use it: the encoder takes its words from the request queue in the
  centre and hands them to the sequencer beside the DFI pins, so both sit in the
  middle band (encoder cells centred at 1995, 733 um and sequencer cells at
  2225, 1024 um in run signoff-4). Of the 38,959 cells east of 2150 um and below
  600 um, all but 16 are filler, decap or tap cells.
* The macros' top edges lie 0.8 um above a multiple of the 6.9 um routing cell,
  except in the flipped south row, whose top edge carries the pins: there it lies
  5.16 um above, as the north row's pin edges do. At 0.8 um the global router
  found 30 overflows over the south row's pins (run signoff-1).
* Middle band: AXI slave and FIFOs in the west, request queue and partial write
  in the centre, encoder south-east of the centre, syndrome and sequencer in the east,
  Berlekamp-Massey and Chien between the syndrome and the RRB.
* AXI pins in the middle of the west edge, DFI pins in the middle of the east
  edge, ring, test and clock pins in the north gap, aclk on the west edge.
  From west to east the north gap holds mclk, mrst_n, the ring pins, rclk,
  rrst_n, sclk and the test pins.
* Macros at least 60 um apart, with soft blockages over the channels, and each
  row turned so that its busier data port faces the middle band.
* Power: met1 rails, met4 straps, and met5 straps at the SoC grid's pitch as
  the supply pins. Signals route on met1 to met4.

The static IR drop is at most 3% of the supply on each rail, with 4 mW for each
SRAM while it is accessed.
