Protocol and pipeline models
============================

Two Murphi models check the ordering rules of ``iecc`` ahead of the RTL. The
message model (``model/protocol.m``) covers the requests and responses between
the AXI side and the mclk side, with both domain resets. The pipeline model
(``model/pipeline.m``) covers the word operations between ``request_queue``,
``partial_write``, ``check_buffer`` and ``dfi_sequencer`` cycle by cycle, with
the hazard table, the check-line buffer (CLB) and memory clear. Both are
checked with Rumur by ``make model`` (``model/Makefile``), which is not part
of CI. The generated C is compiled with ``-O2 -mcx16`` and runs on 4 threads. A run fails
on an assertion, an invariant, a deadlock (a state whose successors are all
itself), a liveness failure, a cover point that is never reached, or a run
time above 300 s.

Both models stop new requests after a fixed number and return to the start
once everything is idle, renaming data values so that the state space stays
finite. Every check below therefore holds over any number of such rounds, and
the liveness property ("every round completes") states that from every
reachable state the block can still become idle.

Message model
-------------

Two AXI IDs each issue one write and one read of the same word per round, in
any order and with any overlap. An ID can also act as a DMA engine that issues
AW, then AR, and sends its W beats only after the read's last R beat. The
model holds ``axi_slave`` with its log of accepted requests, the five FIFOs,
the write and read queues of ``request_queue``, the write data buffer, the
read return buffer, the sequencer's waiting and current operation, and the
SDRAM word with its data and its slot. A write reaches the SDRAM with its data
commands and its slot command as two steps, so a half-written word can be
seen. Each round may contain one reset of mclk alone or of aclk alone, at any
point.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - model
     - block
   * - AXI IDs
     - 2
     - 16
   * - packed beats per word
     - 2
     - 4
   * - depth of every FIFO, queue and buffer
     - 2
     - 8 to 128
   * - word addresses
     - 1
     - all
   * - requests per ID between idle points
     - 1 write, 1 read
     - unbounded

The model checks that:

* B and R leave in request order for all IDs, and every accepted request gets
  exactly one B or the full beat count with RLAST on the last beat.
* A B or R with no request waiting for it, a W beat on the wrong position, or
  W data paired with another write is an error.
* B OKAY is given only after the write's slot command.
* A read whose AR follows a B OKAY returns that write's data or a later one,
  and never a half-written word.
* No state is stuck, including the DMA pattern.

Cover points show that the DMA pattern completes, that a read returns the
other ID's write, that the W beats of a failed write are dropped, that a read
gets SLVERR beats after OKAY beats, and that a read and a write finish while
the mclk side flushes.

Pipeline model
--------------

The model is one clock cycle per step. Four word operations per round arrive
at the queue head in any order and at any time: reads of words 0 to 3, and
full and partial writes of words 0 and 1. Words 0 and 1 share check line 0,
while words 2 and 3 sit in lines 1 and 2 of the same CLB set, so that a third
line forces an eviction from the two ways. Word 0 can start a round with an
uncorrectable error. Memory clear can start in any cycle, once per round. The
sequencer can stall in any cycle, which stands for refresh and bank timing,
and the order in which ``partial_write`` and the queue head get the operation
port is left free.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - model
     - block
   * - CLB sets, ways
     - 1, 2
     - 16, 4
   * - check lines in the set, words per line
     - 3, up to 2
     - any, 8
   * - operations per round
     - 4
     - unbounded
   * - read command to slot read
     - 4 cycles
     - CAS latency, 3 beats and the DFI registers
   * - write commands
     - 1 data, 1 slot
     - 4 data, 1 slot
   * - slot read to RMW write request
     - 2 cycles
     - decode, merge and encode
   * - RMW at a time
     - 1
     - 1

Data values are version numbers. Each operation is numbered in the order it
leaves the queue head, a write stores its number as the word's data and slot,
and a reference copy of every word is updated in the same order. The model
checks that:

* Every read, RMW reads included, is decoded with the slot of the same write
  as its data, and returns the reference value at the time it left the head,
  with the uncorrectable status where the word holds an error.
* Every write's data and slot commands find the value that the reference held
  before it, so no write is lost or reordered, and memory clear starts only
  once the SDRAM equals the reference.
* Every valid CLB line equals the SDRAM in every cycle, and at every idle
  point the SDRAM equals the reference.
* A fill lands only in a way waiting for it, a slot is read only from a way
  that holds the word's line, and no line is held in two ways.
* No state is stuck, including an abandoned RMW and a clear during an RMW.

Cover points show that each of these cases is reached: a full write held
behind a partial write and behind a read of its word, a write held by a
filling line, a slot command while the line fills, an RMW of an
uncorrectable word, a read of a filling line, an eviction, a fill with no free
way, and a clear with valid lines and with an RMW in progress.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - state
     - states
     - rules fired
     - run time
     - result
   * - message
     - 181 bits
     - 313,507
     - 1,019,857
     - 4 s
     - no error
   * - pipeline
     - 261 bits
     - 900,930
     - 3,828,944
     - 110 s
     - no error

The pipeline model spends about 11 s on the search and the rest on the
liveness proof. With three operations per round it takes 21 s for 255,686
states. Run times are on 4 threads.

Rules fixed by the models
-------------------------

The unit contracts leave the following open. The models take the choice
listed, and the RTL must follow it.

Message model:

* ``axi_slave`` keeps an ordered log of accepted requests (ID, W beats still
  due, R beats sent). When it sees mclk in reset it marks every entry failed,
  answers failed entries itself in their place in the order, and takes and
  drops the remaining W beats of failed writes.
* ``axi_slave`` raises WREADY only for a write whose AW it has accepted.
  A beat taken ahead of its AW would be lost in an mclk reset with no log
  entry to fail, and the write would later wait for data that never comes.
* The aclk halves of the FIFOs stay in reset while the mclk logic is in reset,
  and ``mrst_n`` lasts until its assertion has been seen on aclk. New requests
  are accepted once the release has been seen on aclk.
* On an aclk reset the operation waiting in the sequencer's lookahead register
  is dropped with the queues, because it has not reached the DFI. The
  operation in progress finishes and its B or R beats are dropped.
* The aclk ports accept again only after the mclk side has flushed and the
  sequencer is idle with its read data returned (``seq_idle``).
  ``m_drain_done`` is not enough, because it ignores reads.

Pipeline model:

* A partial write leaves the queue head when ``partial_write`` takes it, and
  its hazard entry starts in that cycle. Until its read command the head may
  issue other operations. From the read command until its write is accepted or
  it is abandoned, the head issues nothing. A second partial write waits at the
  head while ``partial_write`` is busy.
* A lookup matches a line that is filling. A read of a filling line issues its
  command at once, and its slot read finds the line landed because returns
  are in order.
* The wait for a filling line applies to partial writes at the head as well
  as full writes. A partial write's own fill needs no wait because its write
  follows its read.
* A slot update in the cycle of ``wr_done`` is dropped when the line is
  filling. That fill was issued after the write, so it brings the new slot.
* The LRU order changes when a fill is allocated and when a read or RMW read
  is accepted. Writes do not change it.
* While ``clear_pending`` is high no operation leaves the queue head, but
  ``partial_write`` still issues the fill, read and write of an RMW that left
  it. ``frontend_idle`` waits for reads until their slot read and for fills
  until they land.
* An RMW read does not protect its way from eviction. No fill can be issued
  while the head is held, and a line evicted before the RMW's read command is
  filled again.

Counterexamples
---------------

Each change below was planted in a copy of a model, which then failed as
shown. Each failure is a bench test to write. Where a row repeats a finding of
the design review, its identifier is given in parentheses.

.. list-table:: Message model
   :header-rows: 1

   * - planted change
     - failure found
     - bench test
   * - a write is admitted at its AW, before its last W beat (R3)
     - Deadlock. An ID issues AW and AR and holds W until R data, its write
       waits in the sequencer for data, and the read waits behind it.
     - AW, AR, W after R data
   * - B is queued at the data commands
     - B OKAY reaches the master before the write's slot command.
     - B against the slot command
   * - aclk ports accept again before the mclk flush is done
     - A read beat pushed after ``arst_n`` and before the flush is delivered
       as an R beat with no request.
     - ``arst_n`` during a read's data return
   * - the flush ends on ``m_drain_done``
     - A read in progress at ``arst_n`` returns after the flush and is
       delivered as an R beat with no request.
     - ``arst_n`` one cycle after a read command
   * - mclk enters reset without finishing the write in progress (R7)
     - A read after the reset finds the new data with the old slot.
     - ``mrst_n`` in each command cycle of a full write
   * - W beats of a failed write still go to the W FIFO (R6)
     - The last beat of the failed write becomes the first beat of the next
       write.
     - ``mrst_n`` between two W beats of one write
   * - ``axi_slave`` drops a held R beat when it sees mclk in reset (R6)
     - The master sees RLAST on the wrong beat.
     - ``mrst_n`` while RVALID is held and RREADY is low
   * - reads return the initial word
     - A read misses a write whose B came before its AR.
     - read after B of another ID, same word

.. list-table:: Pipeline model
   :header-rows: 1

   * - planted change
     - failure found
     - bench test
   * - a partial write enters the hazard table at its read command (S1)
     - A partial write and then a full write of word 0 arrive. The full write
       takes the port while ``partial_write`` waits to fill the line, and the
       RMW then writes over it.
     - partial then full write, one ID, check-line miss
   * - a read leaves the hazard table at its command (S2)
     - A read of word 0 is followed by a full write of it. The write's slot
       reaches the CLB before the read's slot read, and the read is decoded
       with the new slot and the old data.
     - read then full write of one word, two IDs
   * - a full write does not wait for a filling line (S2)
     - An RMW fills line 0 and a full write of word 1 passes. The fill lands
       after the write's slot command with the old slot of word 1, which a
       later read of word 1 would be decoded with.
     - full write to a group whose check line fills
   * - the CLB is not updated at ``wr_done`` (S2)
     - A valid line keeps the old slot after a full write of word 0.
     - read, full write and read of one word with its check line present
   * - the CLB is not invalidated at ``clear_done`` (S6)
     - The CLB keeps the slot of a write made before the clear.
     - clear with check lines present, then read of a written word
   * - an abandoned RMW keeps its hazard entry (R1)
     - Deadlock. The next read of the word waits forever.
     - uncorrectable word, partial write, then read and full write
   * - a lookup ignores filling lines
     - A read miss fills its line into both ways.
     - two reads in one group on a check-line miss, one fill
   * - ``partial_write`` stops while ``clear_pending`` is high
     - Deadlock. The clear waits for ``frontend_idle`` and the RMW waits for
       the clear.
     - memory clear during a partial write
   * - a fill may evict a way named by a read in the table
     - A read's slot is read from a way that holds another line.
     - reads of five groups of one set while the first returns
   * - ``frontend_idle`` ignores returning reads and fills
     - A fill lands in a way that ``clear_done`` has invalidated.
     - memory clear right after a read miss

What the models leave out
-------------------------

The message model has one word address, two-beat words and no partial writes,
so the RMW's part in an mclk reset drain is not checked. It leaves out bursts
of several words, FIXED and DECERR requests, ECC errors, W beats ahead of
their AW (the slave refuses them) and resets of both domains together.
A reset is one event per round, so a second reset before the first has
finished is not covered. The FIFOs are cleared in one step when a reset takes
effect, so unequal synchroniser delays at the two sides (design review S3) and
the forced mclk reset after 256 cycles (S5) are left to the bench.

The pipeline model has no AXI side and no domain resets. It uses one CLB set
of two ways, four operations per round and a fixed read latency of four
cycles, so sequences that need more operations between a read's command and
its slot read are not covered. Writes go only to the two words of one line.
Errors are uncorrectable or absent, and correctable errors, the decoder's
order of results and the read return buffer are left out. Memory clear covers
every word and takes one cycle.
