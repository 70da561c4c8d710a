Unit contracts
==============

This chapter fixes the signals between the units of ``iecc`` and the rules that
each side relies on. Widths are in bits. All unit signals are active high unless
the name ends in ``_n``. Every unit is clocked on the rising edge of its
domain's clock and has a synchronous-release, active-low reset.

Address map and SDRAM layout
----------------------------

A data word is 256 bits (32 bytes) and moves as four 64-bit beats, beat 0 first
(bits 63:0). Eight consecutive words form a group, protected by one 32-byte
check line.

.. list-table:: Byte address fields
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - byte in beat
   * - 4:3
     - beat in word
   * - 7:5
     - word in group (``w``)
   * - 9:8
     - bank (``b``)
   * - 13:10
     - group in row (``c``)
   * - 31:14
     - row (``r``), valid below 7281

A byte address whose row field is 7281 or more is outside the data region and
is answered with DECERR without an SDRAM access.

The SDRAM has 4 banks, 8192 rows and 512 columns of 64 bits. The data column
of beat ``k`` of a word is ``{c, w, k}`` (9 bits). Rows 7281 to 8191 of every
bank are check rows. The check line of the group at bank ``b``, row ``r`` and
group ``c`` has index ``i = r * 16 + c`` (17 bits) and lies in bank
``(b + 2) mod 4``, row ``7281 + i[16:7]``, columns ``{i[6:0], 2'b00}`` to
``{i[6:0], 2'b11}``. The slot of word ``w`` is column ``{i[6:0], w[2:1]}``,
bits 31:0 when ``w[0]`` is 0 and bits 63:32 when it is 1.

Code
----

The code is a binary BCH code over GF(2^9) with field polynomial
x^9 + x^4 + 1 (primitive element alpha), generator g(x) = m1(x) m3(x) of
degree 18, shortened to 274 bits, plus an overall parity bit.

* Codeword position ``p`` (0 to 273) is the coefficient of x^p. Positions 0 to
  17 hold the check bits ``check[17:0]`` (position p holds ``check[p]``) and
  position ``18 + j`` holds data bit ``j`` (bit ``j`` of the 256-bit word).
* ``check[17:0]`` is the remainder of d(x) x^18 divided by g(x), where d(x) has
  data bit ``j`` as the coefficient of x^j.
* ``check[18]`` is the XOR of all 256 data bits and ``check[17:0]``.
* A slot holds ``check[18:0]`` in its bits 18:0. Bits 31:19 are written as zero
  and ignored on read.
* The all-zero word has the all-zero slot.

Decoding computes S1 = r(alpha), S3 = r(alpha^3) over the 274 received
positions and the parity ``q`` (XOR of the 256 data bits and the 19 received
check bits). The outcome is:

.. list-table::
   :header-rows: 1

   * - S1, S3
     - q
     - locator
     - outcome
   * - both zero
     - 0
     -
     - clean
   * - both zero
     - 1
     -
     - corrected (the parity bit itself)
   * - not both zero
     - any
     - degree 1, its root at a position below 274
     - corrected: one bit, or one bit and the parity bit when q is 0
   * - not both zero
     - 0
     - degree 2, two distinct roots at positions below 274
     - corrected, two bits
   * - any other case
     -
     -
     - uncorrectable

Position ``p`` is in error when Lambda(alpha^-p) = 0. An uncorrectable word
is passed on exactly as it was received. The syndrome reported to
the error log is ``{q, S3[8:0], S1[8:0]}`` (19 bits).

Clocks and resets inside the block
----------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - source
     - use
   * - ``mclk_core``
     - ``clock_controller`` on mclk
     - every mclk register and SRAM
   * - ``aclk_core``
     - ``clock_controller`` on aclk
     - every aclk register
   * - ``rclk_core``
     - ``clock_mux`` (rclk, or sclk when ``test_mode``)
     - ring registers
   * - ``m_rst_n``, ``a_rst_n``, ``r_rst_n``
     - ``reset_control``
     - domain resets, released synchronously
   * - ``m_drain_req``
     - ``reset_control``
     - mclk side: take no new operation, finish the one in progress
   * - ``m_drain_hold``
     - ``reset_control``
     - high with ``m_drain_req`` in a drain that ``mrst_n`` takes part in:
       the sequencer starts no operation that has not issued a command, a
       partial write's write aside
   * - ``m_drain_done``
     - ``request_queue`` (``drain_done``) and ``dfi_sequencer``
       (``seq_idle``), ANDed
     - nothing in progress at the DFI that changes the SDRAM (a partial write
       whose read is still in the operation register is not in progress)
   * - ``m_link_up``, ``a_link_up``
     - ``reset_control``
     - the FIFO halves of each side may move; ``axi_slave`` answers locally
       while ``a_link_up`` is low
   * - ``m_fifo_rst_n``, ``a_fifo_rst_n``
     - ``reset_control``
     - pointer resets of each side's FIFO halves
   * - ``m_flush``
     - ``reset_control``
     - mclk side: drop every operation and buffer entry that came from aclk

An aclk reset first drains the mclk side. ``m_drain_req`` rises, and the drain
ends when ``m_drain_done`` is high. Only a drain during which ``mrst_n`` was low
may also end after 256 cycles, counted from the cycle in which ``mrst_n`` was
first seen low. ``m_flush`` then rises and stays high until the
links reopen, and ``m_drain_req`` falls one cycle after it, so refresh and a
running memory clear go on during the flush. The operation register of
``request_queue`` is cleared in the first cycle of ``m_flush``. A read or fill
held there gives back its entry among the reads in flight, and a held fill
invalidates every line of the check-line buffer. The hazard table is kept empty
while ``m_flush`` is high, and a partial write that has not issued its read is
abandoned without a response.

Asynchronous FIFOs
------------------

``async_fifo`` has a write side and a read side, each with valid/ready
(a transfer happens in a cycle where both are high), a pointer reset and an
enable that holds its side's valid or ready low. Each side's pointer reset is
``a_fifo_rst_n`` or ``m_fifo_rst_n`` and its enable ``a_link_up`` or
``m_link_up``, never a domain's logic reset: ``reset_control`` clears the
pointers of both halves only once both sides are gated, and reopens the links
last. The five instances and their payloads:

.. list-table::
   :header-rows: 1

   * - instance
     - direction
     - depth
     - payload, most significant first
   * - ``u_aw_fifo``
     - aclk to mclk
     - 8
     - ``id[3:0], addr[31:0], len[7:0], burst[1:0]`` (46)
   * - ``u_ar_fifo``
     - aclk to mclk
     - 8
     - ``id[3:0], addr[31:0], len[7:0], burst[1:0]`` (46)
   * - ``u_w_fifo``
     - aclk to mclk
     - 16
     - ``data[63:0], strb[7:0], last`` (73)
   * - ``u_b_fifo``
     - mclk to aclk
     - 8
     - ``id[3:0], resp[1:0]`` (6)
   * - ``u_r_fifo``
     - mclk to aclk
     - 16
     - ``data[63:0], resp[1:0], last, id[3:0]`` (71)

The mclk side sees only 64-bit bursts. ``axi_slave`` packs narrow transfers
into 64-bit beats and rewrites each AW and AR into a packed descriptor:

* ``addr`` is the byte address of the first packed beat, with bits 2:0 cleared
  except for FIXED bursts, where it is the request's own address.
* ``len`` is the number of packed beats minus one. INCR gives 1 to 256 beats
  within one 4 KB page. WRAP gives 1, 2, 4, 8 or 16 beats wrapping within
  ``(len + 1) * 8`` bytes. A narrow WRAP burst whose container is 8 bytes or
  less becomes an INCR burst of one beat. A narrow WRAP write whose start is
  not 8-byte aligned holds its first packed beat and merges the trailing
  transfers into it, so the packed burst starts one beat later in wrap order
  and every beat appears once. A narrow WRAP read keeps its first beat and
  replays it for the trailing transfers.
* ``burst`` is 0 (FIXED), 1 (INCR) or 2 (WRAP). A FIXED burst is passed with
  its original ``len`` and one W entry per transfer, and the mclk side answers
  it with SLVERR for every beat (read) or once (write) without an SDRAM
  access.
* W entries carry only packed beats; ``last`` marks the final one.
* R entries carry one packed beat each and ``last`` on the final one;
  ``axi_slave`` unpacks them into ``len + 1`` AXI transfers.

Responses return in request order on each channel, for all IDs together.
``resp`` uses AXI's codes (0 OKAY, 2 SLVERR, 3 DECERR).

Operations between ``request_queue`` and ``dfi_sequencer``
----------------------------------------------------------

``request_queue`` (with ``partial_write`` and ``check_buffer``) splits packed
bursts into word operations and hands SDRAM operations to ``dfi_sequencer``
in order over a valid/ready interface. The sequencer keeps at most one accepted
operation waiting besides the one in progress, and uses it to open rows ahead
(one-request lookahead).

.. list-table:: Operation request
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``op_valid``, ``op_ready``
     - 1, 1
     - handshake
   * - ``op_kind``
     - 2
     - 0 read a data word (one burst of 4), 1 fill a check line (one burst
       of 4), 2 write a word (4 single writes, then the slot)
   * - ``op_bank``, ``op_row``, ``op_col``
     - 2, 13, 9
     - the burst's bank, row and first column (kinds 0, 1) or the data word's
       (kind 2)
   * - ``op_slot_bank``, ``op_slot_row``, ``op_slot_col``, ``op_slot_high``
     - 2, 13, 9, 1
     - kind 2: where the slot goes, and whether it is bits 63:32
   * - ``op_wdata``, ``op_check``
     - 256, 19
     - kind 2: sampled when the operation is accepted
   * - ``op_tag``
     - 8
     - returned with the operation's read beats and completion

.. list-table:: Sequencer results
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rd_valid``, ``rd_data``, ``rd_last``, ``rd_tag``
     - 1, 64, 1, 8
     - read beats of kinds 0 and 1, in command order, four per burst, each
       burst contiguous; ``rd_last`` on the fourth
   * - ``wr_done``, ``wr_tag``
     - 1, 8
     - pulse in the cycle when a kind 2 operation's slot write command is
       issued, which is its last command
   * - ``seq_idle``
     - 1
     - no accepted operation and no command of one outstanding
   * - ``init_done``
     - 1
     - SDRAM initialisation finished; ``op_ready`` stays low before it

Ordering rules:

* The sequencer issues the commands of operations in acceptance order. The data
  commands of a write go in beat order, then its slot command.
* The check-line buffer is updated in the cycle of ``wr_done``, so that its
  contents always equal the SDRAM's in command order.
* A write whose check line is being filled waits at the queue head until the
  fill has landed.
* The hazard table holds the word address of every operation from the cycle in
  which it leaves the queue head: a read until its slot has been read for the
  syndrome, a full write until ``wr_done``, a partial write until it retires,
  written or abandoned. A read stalls at the head while the table holds a write
  of its word; a write stalls while the table holds any operation of its word.
* A partial write holds the head from its read until its write is accepted or
  it is abandoned. Earlier reads may still be returning.
* A WRAP burst that starts inside a word visits that word twice. Both visits
  form one word operation, which a write issues after the burst's last W beat,
  and a read reads the word once and returns the beats of both visits from one
  RRB entry. So a word is always written or read whole.
* A read of a line that is filling is issued at once, and its slot is read
  after the fill has landed, because the beats return in command order. The
  lookup matches filling lines, so no line is filled twice.
* The least recently used order changes when a fill is allocated and when a
  read or a partial write's read is accepted, not on writes.
* While ``m_drain_req`` is high the sequencer still takes a write that is
  offered; reads and fills are refused. A due refresh waits for the drain to
  end, but an initialisation (``init_start``) does not, because a write held
  for the drain may be waiting for it.
* While ``m_drain_hold`` is high, an operation that has issued no command
  issues none, and the sequencer takes only a partial write's write
  (``op_merge``). The operations in progress and that write finish, and the
  rest wait for the mclk reset, which clears them. The AXI side answers them
  with SLVERR. A held operation keeps ``seq_idle`` low, so such a drain ends
  on its timer.
* A fill allocates the least recently used way of its set among the ways that
  are neither filling nor named by a read in the hazard table; with none free
  the operation waits.

Memory clear
------------

The register bank raises ``clear_start`` for one cycle. ``dfi_sequencer`` then
raises ``clear_pending``. ``request_queue`` issues nothing new while it is high
and raises ``frontend_idle`` once nothing of its own is in flight. The sequencer
writes zero, with all mask bits clear, to every column of rows
``cfg_clear_first_row`` to ``cfg_clear_last_row`` of every bank, as they stood
with ``clear_start``, then pulses ``clear_done`` and drops ``clear_pending``.
The register bank reloads the range at every taken write, and a change during
the clear applies to the next one. ``check_buffer`` invalidates every
line on ``clear_done``. A partial write that had already left the queue head
finishes while ``clear_pending`` is high, and ``frontend_idle`` waits for
fills to land and for reads to reach their slot read.

SDRAM port
----------

``dfi_sequencer`` hands each command to ``dfi_port`` on ``cmd_*`` signals
(``cmd_cke``, ``cmd_cs_n`` to ``cmd_we_n``, ``cmd_bank``, ``cmd_address``,
``cmd_wrdata_en``, ``cmd_wrdata``, ``cmd_wrdata_mask``, ``cmd_rddata_en``) and
takes the captured read data back as ``captured_rddata`` and
``captured_rddata_valid``.

Refresh
-------

``dfi_sequencer`` counts refresh intervals of ``cfg_t_refi`` mclk cycles from
the end of initialisation. A refresh falls due at the end of every interval,
whenever the previous refresh was issued, and a new ``cfg_t_refi`` takes effect
when the running interval ends. A due point that passes while a refresh is
still pending is served by that refresh.

A due refresh waits for the operations in progress, and then the sequencer
issues PRECHARGE all and AUTO REFRESH. An operation is in progress from its
first command, ACTIVE included. A row opened ahead for the waiting operation
puts both operations in progress, because the first one issues its column
commands before the second. An operation that is not in progress issues no
command until the refresh is done. A refresh that has begun when a drain
starts is finished, and a due one waits for the drain to end.

After each refresh the first operation may start even if the next refresh is
already due, so every accepted operation finishes at any ``cfg_t_refi``. When
no operation is waiting, the next refresh is not held back.

Decoder
-------

``decoder`` (``syndrome``, ``berlekamp_massey``, ``chien``) takes beats with no
back-pressure, one word every 4 cycles or slower.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``dec_in_valid``, ``dec_in_data``, ``dec_in_last``
     - 1, 64, 1
     - a word's four beats in order, contiguous; ``dec_in_last`` on beat 3
   * - ``dec_in_check``
     - 19
     - the slot's check bits, valid with ``dec_in_last``
   * - ``dec_in_tag``
     - 8
     - valid with ``dec_in_last``
   * - ``dec_out_valid``
     - 1
     - one cycle for each word, in input order, 9 cycles after
       ``dec_in_last`` at widths 69 to 91, so pulses are at least 4 cycles
       apart
   * - ``dec_out_data``
     - 256
     - the corrected word
   * - ``dec_out_status``
     - 2
     - 0 clean, 1 corrected, 2 uncorrectable
   * - ``dec_out_syndrome``, ``dec_out_tag``
     - 19, 8
     - ``{q, S3, S1}`` and the input tag

``encoder`` takes ``enc_in_valid`` and ``enc_in_data`` (256) and gives
``enc_out_valid`` and ``enc_out_check`` (19) two cycles later, one word each
cycle.

SRAM wrappers
-------------

Each wrapper holds one macro and the flip-flops that capture its read data.
Port 0 only writes and port 1 only reads. Both ports run on the wrapper's
``clk`` (``mclk_core``), and a ``wr_mask`` bit of 1 writes its byte.

.. list-table::
   :header-rows: 1

   * - module
     - macro
     - write port
     - read port
   * - ``sram_512x32``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ``wr_en``, ``wr_addr[8:0]``, ``wr_data[31:0]``, ``wr_mask[3:0]``
     - ``rd_en``, ``rd_addr[8:0]``, ``rd_data[31:0]``
   * - ``sram_1024x8``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - ``wr_en``, ``wr_addr[9:0]``, ``wr_data[7:0]``
     - ``rd_en``, ``rd_addr[9:0]``, ``rd_data[7:0]``
   * - ``sram_256x32``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - ``wr_en``, ``wr_addr[7:0]``, ``wr_data[31:0]``, ``wr_mask[3:0]``
     - ``rd_en``, ``rd_addr[7:0]``, ``rd_data[31:0]``

A write presented in cycle t is in the array for a read presented in cycle
t + 1 or later. Read data for a request presented in cycle t is valid in cycle
t + 2 and held until the next read. The top instantiates the seven wrappers as
``u_wdb0``, ``u_wdb1`` (write data bits 31:0 and 63:32), ``u_mask``, ``u_rrb0``,
``u_rrb1``, ``u_clb0`` and ``u_clb1``; the macro inside each is ``u_sram``.
A buffer beat's SRAM address is ``{entry, beat}`` for the WDB and RRB (128
entries of 4 beats) and ``{set, way, beat}`` for the CLB (16 sets of 4 ways).

Register bank, ring and error log
---------------------------------

``ring_node`` (rclk) holds the configuration registers. Every accepted ring
write starts one request/acknowledge handshake that carries the whole
configuration vector and the command bits to ``register_bank`` (mclk), which
applies them and answers with a snapshot of ``error_log`` and the status bits.
The register map and the ring protocol are in the interface chapter. The
handshake is four-phase (``xfer_req``, ``xfer_ack``), and the data it carries
is held in registers without reset while the request or acknowledge is high.
These are ``xfer_config`` and ``xfer_command`` in ``ring_node``, the snapshot
registers of ``error_log`` and the two status bits of ``register_bank``.
Neither domain's reset can therefore change a vector that the other side may
be sampling. Each taken write loads the snapshot before ``xfer_ack`` rises,
and nothing else changes it.

.. list-table:: Transfer vectors
   :header-rows: 1

   * - vector
     - bits
   * - ``xfer_config`` (75)
     - ``t_rcd`` 3:0, ``t_rp`` 7:4, ``t_ras`` 12:8, ``t_rc`` 17:13, ``t_wr``
       21:18, ``t_rfc`` 26:22, ``t_mrd`` 30:27, ``cas_latency`` 32:31,
       ``t_refi`` 48:33, ``clear_first_row`` 61:49, ``clear_last_row`` 74:62
   * - ``xfer_command`` (3)
     - bit 0 memory clear, bit 1 clear the error counters, bit 2 initialise
   * - ``xfer_snapshot`` (87)
     - corrected 15:0, uncorrectable 31:16, error address 63:32, syndrome
       82:64, outcome 84:83, ``init_done`` 85, ``clear_pending`` 86

.. list-table:: register_bank outputs (mclk)
   :header-rows: 1

   * - signal
     - width
     - reset value
   * - ``cfg_t_rcd``, ``cfg_t_rp``, ``cfg_t_wr``, ``cfg_t_mrd``
     - 4 each
     - 2, 2, 2, 2
   * - ``cfg_t_ras``, ``cfg_t_rc``, ``cfg_t_rfc``
     - 5 each
     - 4, 6, 6
   * - ``cfg_cas_latency``
     - 2
     - 2 (2 or 3 are valid)
   * - ``cfg_t_refi``
     - 16
     - 640
   * - ``cfg_clear_first_row``, ``cfg_clear_last_row``
     - 13 each
     - 0, 8191
   * - ``clear_start``, ``init_start``, ``log_clear``
     - 1 each
     - one-cycle commands

``error_log`` takes ``log_valid``, ``log_status[1:0]``, ``log_syndrome[18:0]``
and ``log_addr[31:0]`` once for each decoded word, from ``request_queue``, and
counts corrected and uncorrectable words in saturating 16-bit counters. The
error record's address, syndrome and outcome are kept together, so that a
snapshot never mixes two events. Which word the record holds, and how a clear
meets a word, is defined in the interface chapter (Register ring).

Synchronisers and clock cells
-----------------------------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - ``sync_cell``
     - ``clk``, ``rst_n``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - two flip-flops per bit, reset to 0; ``d`` is asynchronous to ``clk``;
       each bit on its own (Gray codes and levels only)
   * - ``reset_sync``
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
     - asserts asynchronously, releases after two ``clk`` edges; in test mode
       ``rst_out_n`` follows ``rst_in_n``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - one sky130_fd_sc_hd__sdlclkp
   * - ``clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - one library mux; ``clk1`` when ``select`` is 1
   * - ``clock_controller``
     - ``func_clk``, ``scan_clk``, ``test_mode``, ``test_se``,
       ``test_trigger``, ``test_domain_match``, ``clk_out``
     - the on-chip clock controller of one domain (interface chapter, Test
       modes); ``test_domain_match`` is high when ``test_domain`` names this
       domain
