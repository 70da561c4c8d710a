Interface
=========

``iecc`` is the inline ECC data path of an SDR SDRAM controller. It takes AXI4
reads and writes on aclk and turns them into SDRAM commands on a DFI-style 1:1
port on mclk. Every 256-bit data word is stored with a 19-bit check slot in a
carved-out region of the SDRAM, so a 64-bit SDRAM without check devices gets
double-error correction and triple-error detection. This chapter specifies
what is seen at the ports and registers. The code and the SDRAM layout are
given in the unit contracts chapter (sections Code and Address map and SDRAM
layout).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``mclk``
     - in
     - 1
     -
     - SDRAM and PHY clock, 83.3 MHz
   * - ``aclk``
     - in
     - 1
     -
     - AXI clock, 75 MHz, asynchronous to mclk
   * - ``rclk``
     - in
     - 1
     -
     - register ring clock, 25 MHz, asynchronous to both
   * - ``sclk``
     - in
     - 1
     -
     - scan shift clock, 25 MHz, from the test pad
   * - ``mrst_n``
     - in
     - 1
     - async
     - mclk domain reset, active low
   * - ``arst_n``
     - in
     - 1
     - async
     - aclk domain reset, active low
   * - ``rrst_n``
     - in
     - 1
     - async
     - rclk domain reset, active low
   * - ``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``,
       ``axi_awburst``
     - in
     - 4, 32, 8, 3, 2
     - aclk
     - write address channel
   * - ``axi_awvalid`` / ``axi_awready``
     - in / out
     - 1
     - aclk
     -
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - in
     - 64, 8, 1
     - aclk
     - write data channel
   * - ``axi_wvalid`` / ``axi_wready``
     - in / out
     - 1
     - aclk
     -
   * - ``axi_bid``, ``axi_bresp``
     - out
     - 4, 2
     - aclk
     - write response channel
   * - ``axi_bvalid`` / ``axi_bready``
     - out / in
     - 1
     - aclk
     -
   * - ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``,
       ``axi_arburst``
     - in
     - 4, 32, 8, 3, 2
     - aclk
     - read address channel
   * - ``axi_arvalid`` / ``axi_arready``
     - in / out
     - 1
     - aclk
     -
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - out
     - 4, 64, 2, 1
     - aclk
     - read data channel
   * - ``axi_rvalid`` / ``axi_rready``
     - out / in
     - 1
     - aclk
     -
   * - ``dfi_cs_n``, ``dfi_ras_n``, ``dfi_cas_n``, ``dfi_we_n``
     - out
     - 1 each
     - mclk
     - SDRAM command
   * - ``dfi_cke``
     - out
     - 1
     - mclk
     - clock enable, low in reset
   * - ``dfi_bank``, ``dfi_address``
     - out
     - 2, 13
     - mclk
     - bank and row or column address
   * - ``dfi_wrdata_en``, ``dfi_wrdata``, ``dfi_wrdata_mask``
     - out
     - 1, 64, 8
     - mclk
     - write data with its WRITE command; a mask bit of 1 leaves its byte
       unwritten
   * - ``dfi_rddata_en``
     - out
     - 1
     - mclk
     - read data expected
   * - ``dfi_rddata``, ``dfi_rddata_valid``
     - in
     - 64, 1
     - mclk
     - read data from the PHY
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - rclk
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - rclk
     - register ring output
   * - ``test_mode``, ``test_se``
     - in
     - 1 each
     - static
     - scan test mode and scan enable
   * - ``test_trigger``, ``test_domain``
     - in
     - 1 each
     - async
     - capture trigger, and the domain it pulses (0 mclk, 1 aclk)
   * - ``test_si``, ``test_so``
     - in / out
     - 16 each
     - sclk
     - scan chain inputs and outputs

AXI4 slave
----------

The slave takes INCR and WRAP bursts of any size up to 64 bits and any length
that AXI4 allows. Narrow transfers are packed into 64-bit beats. A FIXED burst
is answered with SLVERR on every read beat, or once for a write, and does not
reach the SDRAM. So is an illegal request: a reserved burst type, a size above
64 bits, a WRAP burst with a length other than 2, 4, 8 or 16 or an unaligned
start, and an INCR burst that crosses a 4 KB boundary. W beats are taken only
for a write whose AW has been accepted, and the burst length, not
``axi_wlast``, ends a write's data. An illegal request is answered with SLVERR
whatever its address, also where it runs past the end of the data region. At
least 16 writes and 16 reads are accepted before the address channels stall,
and more may be. A legal burst that touches an address outside the data region
(row field 7281 or more, that is byte addresses from 0x071C4000 up) is answered
with DECERR for the beats outside, and the rest is carried out. Write and read
channels are independent. On each channel, responses come back in request order
for all IDs together.

A write's B response is sent once the last SDRAM command of its last word has
been issued, so a read issued after the B response returns the written data.
Nothing orders a read against a write that is still waiting for its B
response: the read returns either the old or the new word, never a mix.

Each read beat carries its own word's response: OKAY when the word was clean
or corrected, SLVERR when it was uncorrectable. A write of a whole 256-bit word
(all 32 strobes set) replaces the word and its slot. A write that covers part
of a word reads the word, corrects it, merges the new bytes, and writes the word
and slot. A word that a write meets only with strobes off is a partial write
too, written back with its own bytes. If the word is uncorrectable, the SDRAM
is left unchanged and the write is answered with SLVERR. A write's B response
is the worst of its words' (DECERR over SLVERR over OKAY).

Unwritten SDRAM holds no codewords, so software runs the memory clear over the
whole SDRAM once after initialisation.

DFI port
--------

Every DFI output is driven by a flip-flop and every DFI input goes straight to a
flip-flop. Commands use the SDRAM's encoding of ``dfi_cs_n``, ``dfi_ras_n``,
``dfi_cas_n`` and ``dfi_we_n``:

.. list-table::
   :header-rows: 1

   * - command
     - cs_n ras_n cas_n we_n
     - address
   * - NOP
     - 0 1 1 1
     -
   * - ACTIVE
     - 0 0 1 1
     - row
   * - READ
     - 0 1 0 1
     - column, A10 for auto precharge
   * - WRITE
     - 0 1 0 0
     - column, A10 for auto precharge
   * - PRECHARGE
     - 0 0 1 0
     - A10 = 1 for all banks
   * - AUTO REFRESH
     - 0 0 0 1
     -
   * - LOAD MODE REGISTER
     - 0 0 0 0
     - mode

The SDRAM runs bursts of 4 for reads and single locations for writes (mode
register bit 9 set). A WRITE carries its data and mask on ``dfi_wrdata`` and
``dfi_wrdata_mask`` with ``dfi_wrdata_en`` in the same cycle. For a READ,
``dfi_rddata_en`` is high for four cycles starting CAS latency cycles after the
command. The PHY returns the four beats in order with ``dfi_rddata_valid`` after
a fixed latency of its own, and beats of one burst are contiguous. The block
depends only on ``dfi_rddata_valid``.

The timing registers set the minimum distances in mclk cycles: tRCD (ACTIVE to
READ or WRITE), tRP (PRECHARGE to ACTIVE), tRAS (ACTIVE to PRECHARGE), tRC
(ACTIVE to ACTIVE in one bank), tWR (last write data to PRECHARGE), tRFC (AUTO
REFRESH to any command) and tMRD (LOAD MODE REGISTER to any command). Each of
them written with 0 acts as 1. A row stays open after an access when the next
operation needs it, and is closed otherwise.

While the mclk logic is in reset, every DFI output holds its reset value: the
NOP command with ``dfi_cke`` low, ``dfi_wrdata_en`` and ``dfi_rddata_en`` low,
and ``dfi_bank``, ``dfi_address``, ``dfi_wrdata`` and ``dfi_wrdata_mask`` zero.

After ``mrst_n`` is released, and when software writes the ``INIT`` command,
the block raises ``dfi_cke`` and runs: PRECHARGE all, two AUTO REFRESH
commands, and LOAD MODE REGISTER with burst length 4 (A2:A0 = 010), sequential
order, the CAS latency in A6:A4 and A9 = 1. Operations start once this is done.
The power-up wait that the SDRAM needs is the system's, before ``mrst_n`` is
released.

An AUTO REFRESH is due every ``T_REFI`` cycles. The intervals are counted from
the end of initialisation and run from one due point to the next, whatever the
time of the refreshes themselves. A new ``T_REFI`` takes effect when the running
interval ends, and 0 gives an interval of 65,536 cycles. When a refresh is due
the block finishes the operations in progress, precharges all banks and
refreshes. An operation is in progress from its first command, ACTIVE included,
so a row opened ahead for the next operation puts two operations in progress.
Operations that have not started wait for the refresh, and after each refresh
the first of them may start even if the next refresh is already due, so every
request is answered for every value of ``T_REFI``. A due point that passes
while a refresh is still waiting is served by that refresh.

Register ring
-------------

The ring carries frames of two 16-bit words on consecutive rclk cycles with
``ring_in_valid`` high, a header and then a data word, with at least one idle
cycle between frames. The node passes every word to ``ring_out`` exactly two
rclk cycles later.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 15
     - 1 for a write, 0 for a read
   * - 14
     - acknowledge, set by the node that takes the frame
   * - 13:8
     - node address; this node is 6'h05
   * - 7:0
     - register index

A read addressed to this node returns with the acknowledge set and the data
word replaced by the register's value. A write addressed to this node is taken,
and acknowledged, unless the previous write's transfer to mclk is still in
progress (``STATUS.busy``); a write that is not acknowledged changes nothing and
must be sent again. Writes to read-only or unused indices change no register,
but they are taken like any other write: they transfer the configuration and
bring a snapshot, with ``busy``. Reads of unused indices return zero. Frames
for other nodes pass unchanged.

Every write that is taken transfers the whole configuration, with the command
bits of that write, to mclk, and brings back a fresh snapshot of the status and
error registers. ``STATUS.busy`` is high until the snapshot is in. Status and
error registers read the latest snapshot, so software writes ``CMD`` (with no
bits set, if it wants nothing else) and polls ``busy`` before reading them.

.. list-table:: Registers
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - RO
     - 0x1ECC
     -
   * - 0x01
     - ``CMD``
     - WO
     - 0
     - bit 0 start memory clear, bit 1 clear the error counters and the
       error record after the snapshot, bit 2 initialise the SDRAM again
       (with bit 0, the clear follows the initialisation); reads 0
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``busy`` (live), bit 1 initialisation done, bit 2 memory clear in
       progress (snapshot)
   * - 0x03
     - ``CORRECTED``
     - RO
     - 0
     - words corrected, saturating at 0xFFFF (snapshot)
   * - 0x04
     - ``UNCORRECTABLE``
     - RO
     - 0
     - words found uncorrectable, saturating (snapshot)
   * - 0x05, 0x06
     - ``ERR_ADDR_LO``, ``ERR_ADDR_HI``
     - RO
     - 0
     - byte address of the recorded word (snapshot)
   * - 0x07
     - ``ERR_SYNDROME_LO``
     - RO
     - 0
     - the recorded word's syndrome bits 15:0 (snapshot)
   * - 0x08
     - ``ERR_SYNDROME_HI``
     - RO
     - 0
     - bits 2:0 syndrome bits 18:16; bits 9:8 the recorded word's outcome,
       0 none, 1 corrected or 2 uncorrectable (snapshot)
   * - 0x10
     - ``T_RCD``
     - RW
     - 2
     - 4 bits
   * - 0x11
     - ``T_RP``
     - RW
     - 2
     - 4 bits
   * - 0x12
     - ``T_RAS``
     - RW
     - 4
     - 5 bits
   * - 0x13
     - ``T_RC``
     - RW
     - 6
     - 5 bits
   * - 0x14
     - ``T_WR``
     - RW
     - 2
     - 4 bits
   * - 0x15
     - ``T_RFC``
     - RW
     - 6
     - 5 bits
   * - 0x16
     - ``T_MRD``
     - RW
     - 2
     - 4 bits
   * - 0x17
     - ``CAS_LATENCY``
     - RW
     - 2
     - 2 bits, 2 or 3; takes effect at the next initialisation
   * - 0x18
     - ``T_REFI``
     - RW
     - 640
     - 16 bits
   * - 0x19
     - ``CLEAR_FIRST_ROW``
     - RW
     - 0
     - 13 bits
   * - 0x1A
     - ``CLEAR_LAST_ROW``
     - RW
     - 8191
     - 13 bits

The syndrome is ``{q, S3, S1}`` as the unit contracts chapter defines it. The
counters and the error record (``ERR_ADDR_LO`` to ``ERR_SYNDROME_HI``) cover
every decoded word, reads and the reads of partial writes alike.

The error record holds the first uncorrectable word since the last clear of
the error counters (``CMD`` bit 1) or mclk reset. Until such a word arrives it
holds the latest corrected word, and while it holds no word every field reads
zero, outcome included. An uncorrectable word that arrives while the record
holds one is counted but not recorded. ``CMD`` bit 1 clears the counters and
the record on the same mclk edge, and the snapshot taken with that write holds
the values from before the clear. The error log takes each decoded word one
mclk cycle after the decoder reports it, and a word that it takes in the
clear's own cycle is the first of the new interval: the counters and the
record hold it after the clear. A memory clear (``CMD`` bit 0) and an initialisation (``CMD`` bit 2)
leave the record as it is.

So ``UNCORRECTABLE`` is non-zero exactly when the outcome is 2, both counters
are zero exactly when the outcome is 0, and an outcome of 1 comes with a
non-zero ``CORRECTED``. A held record cannot change between two snapshots
without a clear, so software that must not lose an address first reads the
record with a write of ``CMD`` = 0 and then clears it with ``CMD`` bit 1.

Memory clear
------------

``CMD`` bit 0 starts a clear of rows ``CLEAR_FIRST_ROW`` to ``CLEAR_LAST_ROW``
in every bank, check rows included when the range covers them. Operations
already in flight finish first, new AXI operations wait (their channels fill and
then stall), and every SDRAM column of the range is written with zero, which is
a valid codeword with a zero slot. Then the check-line buffer is emptied and
operations resume. ``STATUS`` bit 2 shows the clear in a snapshot taken during
it.

The clear covers the rows sent with its command. Later writes transfer the
range too, the reset values after an ``rrst_n`` reset included, and these apply
to the next clear only. ``CMD`` bit 0 written while a clear runs is ignored, and
a range with ``CLEAR_FIRST_ROW`` above ``CLEAR_LAST_ROW`` clears nothing.

Resets
------

Each reset can be asserted alone or with the others, at any time. While a
domain's logic is in reset none of its ports accepts a transfer: ``axi_awready``,
``axi_wready`` and ``axi_arready`` are low while aclk's logic is in reset or has
not yet been released by the mclk side, ``ring_out_valid`` is low while rclk's
logic is in reset, and the DFI port issues only NOP with ``dfi_cke`` low while
mclk's logic is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - minimum length
   * - ``arst_n``
     - Asserts asynchronously and releases on aclk. Accepted AXI requests that
       have not reached the DFI are dropped, the operation in progress at the
       DFI is finished, buffer entries are freed, and then the AXI ports accept
       again. No response is given for a dropped request.
     - 8 aclk cycles, with mclk running
   * - ``mrst_n``
     - Taken through a synchroniser. The operations in progress at the DFI
       are finished, and so is the write of a partial write whose read has
       been issued. An operation that has issued no command is not started.
       Then the mclk logic enters reset. A counter forces the reset after 256
       mclk cycles with ``mrst_n`` low whatever the state. While the mclk
       logic is in reset the AXI slave accepts no request and completes every accepted one with
       SLVERR, with the full beat count, RLAST and one B response, holding
       VALID until the handshake and taking the rest of a write's beats. The
       AXI ports accept again once every such request has been answered and
       the FIFOs have been cleared. The configuration returns to its reset
       values on the mclk side until the next ring write transfers it. The
       error counters and the error record return to zero; the node's
       status and error registers keep the last snapshot until the next
       taken write brings a new one.
     - 270 mclk cycles, with aclk running
   * - ``rrst_n``
     - Asserts asynchronously and releases on rclk. The ring node and its
       configuration return to their reset values, and its status and error
       registers read zero until the next taken write brings a snapshot. The
       mclk side keeps the configuration it last received, and its counters
       and error record. A write acknowledged before the reset may or may
       not have taken effect on the mclk side. After the release the node passes
       nothing until it has seen an idle input cycle, so a frame cut by the
       reset is dropped whole.
     - 4 rclk cycles

The forced count covers the longest drain of an mclk reset. At most two
operations are in progress, the second only because its row was opened ahead,
and the second may be a partial write's read, whose write follows. At the
largest timing values (``T_RAS`` 31, ``T_RC`` 31, ``T_RP``, ``T_RCD`` and
``T_WR`` 15) the first word takes up to 66 cycles, when its slot row must wait
``T_RAS`` before it is precharged, the read and its return through the decoder
about 26, and the partial write's write up to 37 with its slot row opened
again. With the synchroniser and the sequencer's request cycles this is about
140 cycles, so a count of 256 leaves room. The minimum length adds the
synchroniser and a margin to the count, and the first reset after power-up the
clock controller's start. In the testbench's 96 resets of
this kind in run signoff-21, the last command came at most 94 cycles after
``mrst_n`` fell.

At power-up the clock controllers start from an unknown state and pass a clean
clock only from about the ninth edge of their input clock. The first reset
after power-up must therefore be longer: ``mrst_n`` at least 290 mclk cycles
and ``arst_n`` at least 12 aclk cycles, counted from the first edge of each
clock.

In test mode the reset synchronisers are bypassed and the reset pins act
directly.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one word, write's B not yet sent
     - free: the read returns the old or the new word, never a mix
   * - read issued after a write's B response
     - the read returns the written data
   * - two writes of one word
     - they take effect in AW order; the later one wins for every byte it
       writes
   * - partial write, then a write of the same word
     - the later write waits until the partial write has written or been
       abandoned, and sees its result
   * - full write, then partial write of the same word
     - the partial write reads the full write's data
   * - check-line fill and a slot update of the same line
     - the write waits at the queue head until the fill has landed, so the
       line holds the new slot
   * - two sequential streams in one check-line set
     - each keeps its line (four ways, least recently used replaced); each
       line is fetched once per group
   * - refresh against traffic
     - the operation in progress finishes; operations wait for the refresh
   * - memory clear against traffic
     - operations in flight finish, later ones wait for the clear and see
       zeros where they were not written after it
   * - ring write while ``busy``
     - not acknowledged, nothing changes
   * - uncorrectable word while the error record holds one
     - counted; the record keeps the first word
   * - decoded word taken in the mclk cycle of a clear (``CMD`` bit 1)
     - not in the snapshot taken with the clear; the new counters and the
       record hold it
   * - decoded word taken one mclk cycle before the clear
     - in the snapshot taken with the clear; the record reads zero after it
   * - decoded word taken in the cycle of a snapshot without a clear
     - in the next snapshot
   * - memory clear or initialisation while the record holds a word
     - the record keeps it
   * - ``mrst_n`` while the record holds a word
     - the record and the counters return to zero (table of resets)
   * - ``arst_n`` or ``rrst_n`` while the record holds a word
     - the record is kept on the mclk side and returns with the next
       snapshot
   * - each reset
     - as in the table of resets

Throughput
----------

The sustained sequential read figure ``read_cycles_per_8_words`` is the number
of mclk cycles from the first read data beat of one group at the DFI
(``dfi_rddata_valid``) to that of the group eight groups later, divided by 8,
measured over a window that holds no refresh. A group is eight words, so the
figure is the cycles per 8 words. Its goal is at most 36: 32 data beats and one
check-line burst of 4 beats per group. Refresh costs about 12 cycles every
``T_REFI`` (640) cycles, close to 2%, on top of the figure.

Sequential full-word writes are slower. The figure
``write_cycles_per_8_words`` is measured in the same way from the first write
data beat of each group at the DFI (``dfi_wrdata_en``), over write bursts of
eight aligned words with every strobe set. It is 88.50, or 11.1 cycles per
word, in run ``test=workload`` of the top-level testbench in sign-off run
signoff-21 (88.12 for the two streams of ``test=order``). A word needs only 5 write commands (4 data beats
and its slot), but the write buffer stages one word at a time. It reads the
word's 4 beats from the WDB, encodes the word and holds it until the request
queue takes it, and only then starts on the next word. Refresh stays inside
the write windows, because eight groups of writes (about 710 cycles) always
span a refresh at ``T_REFI`` 640. Refresh falls between staged words, and in
that run the refreshes of the window added one cycle to the 704 that eight
groups take without them.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``test_se``
     - mclk and aclk registers
     - rclk registers
   * - functional
     - 0
     - 0
     - mclk and aclk
     - rclk
   * - shift
     - 1
     - 1
     - sclk
     - sclk
   * - capture
     - 1
     - 0
     - two mclk or aclk pulses per trigger
     - sclk

While ``test_mode`` is low, ``test_se`` has no effect on the registers: the
scan enable of every scan flop is ``test_se`` and ``test_mode`` together, so a
``test_se`` raised before ``test_mode`` shifts nothing.

In capture mode, after ``test_se`` falls, a rising edge of ``test_trigger``
releases exactly two pulses at the functional rate in the domain that
``test_domain`` names, and none in the other. No clock pulse is shorter than
half its period at any mode change, provided that sclk is held low for at
least 120 ns (three sclk periods) across every edge of ``test_mode`` and
``test_se``, mclk and aclk run during every mode change, and ``test_trigger``
is low when ``test_se`` falls. The select of a domain moves to sclk only after
its gate has been closed for two functional cycles, 79.7 ns after the edge in
the RTL bench and at most 84.8 ns on the routed netlist of run signoff-9 (aclk,
slow corner, ``make occ-gate``). There are 16 scan chains, ``test_si[i]`` to ``test_so[i]``,
each inside one clock domain.
