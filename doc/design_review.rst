Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each finding below showed a failing case, and the plan was changed to fix it.
A second reading of the plan against the requirements added the cases numbered
S1 to S6. The last column names the test or run that covers each finding; a
run is a plusargs entry of the top-level testbench unless another bench is
named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A partial write to a word with a 3-bit error is abandoned, but its
       hazard entry was to leave only at its write command, so it never leaves
       and the next access to the word stalls the queue.
     - high
     - The entry retires when the partial write retires, written or abandoned.
     - ``test=partial``; the pipeline model (abandoned case)
   * - R2
     - Unwritten SDRAM holds random bits, and about 93% of such patterns are
       not within two errors of a codeword, so a narrow write to a fresh word
       is refused.
     - high
     - Memory clear, started from the ring, writes zero words and zero slots.
     - ``test=partial``
   * - R3
     - AW and AR in one queue deadlock a master that sends W only after R data.
     - high
     - Separate AW and AR queues; a write is admitted only with its last W beat
       in the WDB; B after its last DFI command.
     - ``test=order``; the protocol model
   * - R4
     - A direct-mapped CLB lets two streams 16 KB apart evict each other,
       giving 48 cycles per 8 words.
     - medium
     - 64 lines as 4 ways of 16 sets, least recently used replaced.
     - ``test=order`` (two streams, fills counted, figure printed)
   * - R5
     - Error counters on rclk miss events and tear when read in pieces.
     - high
     - ``error_log`` on mclk; the ring reads one held snapshot.
     - ``test=errors`` (256 single-bit errors counted exactly)
   * - R6
     - ``mrst_n`` or ``arst_n`` alone in mid-traffic breaks AXI handshakes or
       misassigns W beats.
     - high
     - SLVERR completion of accepted requests while mclk is in reset;
       cancellation and buffer release while aclk is in reset.
     - ``test=reset_m``, ``test=reset_a``, ``test=reset_all``
   * - R7
     - ``mrst_n`` in the middle of a word's five write commands leaves a mixed
       word that may decode as clean.
     - high
     - The word in progress is finished before the mclk logic enters reset.
     - ``test=reset_m``
   * - R8
     - A clock mux select taken from the test pins cuts clock pulses, and the
       clock controller's flip-flops were unscanned.
     - high
     - The controller closes its gate, waits two source cycles, then changes
       the select; its flip-flops are scan flip-flops.
     - clock controller bench (mode switches swept in 1 ns steps); the
       scan-shift simulation
   * - R9
     - The stock clock tree to ``u_wdb0`` reaches about 3.9 ns with the late
       derate against 3.5 ns.
     - high
     - A stage budget for the tree, small leaf gates and a designed trunk.
     - the project's clock report on every routed layout (``make
       clock-final``), and the tree trials of runs clock-entry-1 to -11
   * - R10
     - The north macro row covered the die's centre, where the north pins and
       the mclk controller go.
     - medium
     - Rows redrawn from the LEF sizes, with a north gap for pins.
     - the floorplan rules script
   * - R11
     - In shift mode the chain ends sit on three trees whose arrivals spread
       about 2 ns against a 1.2 ns window.
     - high
     - aclk's tree built to mclk's insertion; rclk and sclk balanced to it.
     - sign-off timing in shift mode, clocks check
   * - S1
     - A full write that follows a partial write to the same word passes the
       hazard table before the partial write's read command, and is lost.
     - high
     - Every operation enters the hazard table when it leaves the queue head.
     - ``test=partial``; the pipeline model
   * - S2
     - A read is decoded with a slot that a later write put into the CLB, or a
       fill keeps a stale slot.
     - high
     - CLB updated at the slot's write command; reads stay in the hazard table
       until their slot is read; writes to a filling line wait.
     - ``test=partial``; the pipeline model
   * - S3
     - An mclk reset clears the R FIFO's write pointer before aclk knows, so
       ``axi_slave`` returns an old entry marked OKAY.
     - high
     - The reset is forwarded first, and FIFO pointers clear only once both
       sides are in reset.
     - ``test=reset_m``; the AXI unit bench (unequal synchroniser delays)
   * - S4
     - Scan data in the clock controller's flip-flops switches the clock away
       from sclk or fakes a trigger, giving four capture pulses.
     - high
     - Mux select and gate enable held in latches closed during shift; scanned
       controller state cleared after ``test_se`` falls.
     - clock controller bench (random scanned state)
   * - S5
     - From a random power-up state the mclk logic can wait forever for a
       drain and never enter reset.
     - high
     - A saturating counter forces the reset after 256 cycles of ``mrst_n``
       low; the minimum reset length includes it.
     - ``test=reset_all``; gate-level runs from random states
   * - S6
     - Memory clear leaves old slots in the CLB, so a cleared word reads with a
       false error.
     - high
     - Operations in flight finish, new ones wait, and every CLB line is
       invalidated at the end of the clear.
     - ``test=partial``; the pipeline model

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - case
     - fix
     - covered by
   * - A narrow WRAP burst revisits a 64-bit beat, and the byte-mask SRAM has
       one write-mask bit.
     - ``axi_slave`` packs narrow transfers into whole beats, holding the first
       beat of an unaligned narrow WRAP write until the burst ends.
     - ``test=workload``; the AXI unit bench
   * - Sequential full writes with check lines in bank b + 1 expose about 6
       cycles at every group boundary.
     - Check lines in bank b + 2.
     - ``test=workload``
   * - The throughput window leaves out refresh.
     - Refresh's cost (about 2%) is stated beside the figure.
     - interface chapter, Throughput
   * - A deferred slot update must name the fill it follows; a full write's
       update must follow an earlier read's slot read.
     - Writes to a filling line wait; reads stay in the hazard table until
       their slot is read.
     - the pipeline model; ``test=partial``
   * - The die is the core plus its margin.
     - The outline is derived from the synthesized area.
     - the floorplan rules script
   * - The SRAMs' address and mask pins carry a 0.04 ns transition limit that
       no driver meets.
     - The SDC sets a maximum transition and the pins are listed with their
       reason.
     - sign-off electrical check
   * - Every macro has data pins on its top and bottom edges.
     - Each row's busier port faces the middle band.
     - the floorplan rules script

Clock tree and floorplan of release 1.1
---------------------------------------

The tree plan and pin plan of release 1.1 (specification, Clock tree and
Floorplan) were reviewed in the same way, by a reader who got only the
requirements and those sections. Findings T1 to T4 were fixed in the plan. The
others hold as built, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The outline follows the synthesized area at every run, but the
       requirements fix it at RTL freeze. The sorted netlist's 59,788 cells
       gave a die of 2881.4 x 1819.7 um.
     - high
     - The core is set to 2842.8 x 1778.88 um in the floorplan script, which
       reports the utilization of the netlist at hand.
     - floorplan log of the release run; sign-off's die area check
   * - T2
     - The tree stage measured 3.38 ns against an aim of 3.35 ns that the plan
       put before routing, which leaves 0.12 ns for the routed growth, and the
       plan did not say whether the figures carry the late derate.
     - high
     - The aim is 3.35 ns routed, the figures carry the 5% late derate, and
       the routed figure is measured by the project's clock report.
     - ``make clock-final`` in the release run
   * - T3
     - A relief split that speeds the latest sink can delay a sibling under
       the same parent past it.
     - medium
     - A split is kept only if the latest sink of the whole domain moves
       forward, as the step already measured; the text now says so.
     - tree-stage log of the release run
   * - T4
     - The north row was said to need 2767.8 um; its macros, edges, channels
       and gap add to 2805.8 um.
     - low
     - Corrected; the gap is 317.7 um wide.
     - floorplan rules (pins in the gap)
   * - T5
     - Shift-mode port registers of three domains whose means lie 0.25 ns
       apart leave little of a 300 ps window.
     - medium
     - None in the plan: sign-off sets the window itself (3% of the period
       or 500 ps in a block with macros) and measured 0.576 ns of port skew in
       release 1.0; the release run measures it again.
     - sign-off port skew in shift mode
   * - T6
     - The controllers' own flip-flops, aligned within 0.2 ns of the mean
       before the balance, would end 0.35 to 0.55 ns early.
     - medium
     - None: they are aligned after the balance (tree stage), and the skew
       that the clock report measures includes them.
     - ``make clock-final``
   * - T7
     - The DFI budget counted from the mean arrival moves with every tree.
     - medium
     - None: the hand-off gives the DFI registers' arrival for the SoC's tree
       (integration notes, Clocks), which balances the PHY to it.
     - ``make handoff-check``
   * - T8
     - The plan gives no timing for the clock mux selects.
     - medium
     - None in this plan: the selects switch in latches closed during shift
       (S4), and the controller bench simulates every mode switch.
     - clock controller bench; the controller bench with SDF
   * - T9
     - 32 flip-flops would exceed the 0.032 pF leaf load.
     - low
     - None: the load limit cuts a leaf first, and 32 is only the upper bound.
     - clock-pin slew in ``make clock-final``

Error record of release 1.2
---------------------------

The ECO that makes the error record hold an uncorrectable word (interface,
Register ring) was reviewed before it was made, by a reader who got only the
requirements, the interface chapter and the change with its RTL patch. The
reader worked the cases below through the patched error log in a directed
unit bench (20 checks, 11 of them failing on release 1.1's unit) and in an
unbounded property proof against an independent model of the record. No fault
was found in the RTL. The interface text was amended for E1 to E5. The bench
holds the twelve runs that sign-off allows, so ``test=error_record`` also runs
at the end of ``test=errors``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - E1
     - An uncorrectable word at 0x1000 and then a corrected one at 0x2000:
       the patched record keeps 0x1000, but the interface said that the
       record is replaced by each word and that ``CMD`` bit 1 clears only
       the counters.
     - medium
     - Register ring rewritten: the record, its outcome 0, the clear, and
       the relations between the counters and the outcome.
     - ``test=error_record``
   * - E2
     - The table of where requests meet had no row for the record: a word in
       the clear's cycle or the cycle before it, a word in a snapshot's
       cycle, a second uncorrectable word, a memory clear and each reset.
     - medium
     - Rows added, with the cycle in which the error log takes a word.
     - ``test=error_record``
   * - E3
     - ``rrst_n`` during the transfer of an acknowledged ``CMD`` = 0x2 write
       resets the node's registers after the mclk side has cleared the
       record, so a held address is lost without trace.
     - medium
     - No RTL fix, since the ECO may add no flip-flop. The ``rrst_n`` row now
       says that such a write may or may not have taken effect, and software
       reads the record with ``CMD`` = 0 before it clears it.
     - none; a bench case that cuts the transfer with ``rrst_n`` at each rclk
       cycle is not written
   * - E4
     - A memory clear over the recorded word does not re-arm the record.
     - low
     - Text: only ``CMD`` bit 1 and the mclk reset clear the record.
     - ``test=error_record`` (memory clear while held)
   * - E5
     - The ``mrst_n`` row did not say what the counters, the record and the
       node's registers read after the reset.
     - low
     - Row amended.
     - ``test=error_record`` (mclk reset while held)
   * - E6
     - None: the change puts a gate into the D input of each of the 53
       record flops and changes the clock gate's enable.
     - note
     - The ECO copies those cones; equivalence, scan shift and timing are
       run on its layout.
     - sign-off of the ECO configuration; ``make scan-final``

Sequencer and reset mends of release 1.3
----------------------------------------

The mends of the refresh start, the aclk reset's drain and flush, the memory
clear's range and the snapshot crossing were reviewed after they were made, by
a reader who had written none of them and got the RTL, the documents and the
commit messages. The reader worked the cases below through the mended RTL in
probe benches built on the top-level testbench's models. R1 was brought in by
the drain mend and R2 was older; both are mended in the RTL of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - Slow timings, 64 full-word writes, a ring write of ``CMD`` = 4 (or 5)
       during them and ``arst_n`` low for 8 aclk cycles as the node hands the
       write to mclk: the initialisation waits for the drain, the drain waits
       for the held write and the write waits for the initialisation. The
       aclk ports stay closed and no refresh comes, in 4 of 5 seeds.
     - high
     - A drain no longer holds off an initialisation.
     - ``test=reset_all`` (``CMD`` 4 and 5 against ``arst_n``)
   * - R2
     - Slow timings, writes to new rows, ``arst_n`` and then ``mrst_n``
       60 to 120 cycles into the aclk drain: the drain timer had counted from
       the aclk reset, so the drain ended as soon as ``mrst_n`` was seen and
       the word in progress was left half written.
     - medium
     - The timer starts again when ``mrst_n`` falls during a drain.
     - ``test=reset_all`` (``mrst_n`` into a long aclk drain)
   * - R3
     - None: the refresh bound during an aclk drain, a row-miss write stream,
       and ring reads of ``STATUS`` and ``ERR_ADDR`` in four-state simulation
       before any taken write, after ``mrst_n`` and after ``rrst_n``.
     - note
     - Held in the probes.
     - ``test=reset_a``, ``test=order``, tests/ring
