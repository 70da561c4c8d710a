Mutants
=======

``signoff run signoff/iecc.toml --only lock,design,bench,mutants`` on commit
24b54dd passed both bars (the CI run of commit f09708a agreed). Five mutants
survived::

    survivor 11 (all): rtl/clock_mux.sv:8: u_aclk_occ.u_occ_select.select stuck at 0
    survivor 18 (all): rtl/syndrome.sv:66: u_decoder.u_syndrome.syndrome_parity stuck at 0
    survivor 21 (all): rtl/sram_256x32.sv:27: u_request_queue.u_check_buffer.clb_wr_data[19] stuck at 0
    survivor 102 (control): rtl/axi_slave.sv:428: u_axi_slave.w_acc_strb[0] stuck at 1
    survivor 109 (control): rtl/dfi_port.sv:60: u_dfi_port.dfi_wrdata_mask is never reset

Each was planted in a copy of the RTL and run against improved tests:

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - 109, mask not reset
     - the interface now states every DFI output's value in reset and the
       SDRAM model checks it; the planted mutant fails 12 of 12 runs
   * - 11, controller clock select
     - not visible at the ports of the RTL, which has no chains; the clock
       controller bench now counts the controller's clock pulses in each shift
       and fails 78 checks on it; the scan-shift simulation of the netlist also
       depends on it
   * - 18, parity register
     - as drawn it clears the parity only between words, which the contiguous
       beats of a burst never show; a parity stuck at 0 is caught by the new
       parity-bit cases of the errors run
   * - 102, strobe condition
     - changes only bytes whose strobe is low, which the byte-masked WDB write
       and the merge never store; not visible
   * - 21, slot bit 19
     - the bit is written zero and never read; not visible

The top-level bench's digest of every output port at every clock edge was
equal with and without survivors 11, 18, 21 and 102 over all twelve runs,
so they stay listed as weaknesses that no port-level test can reach.

Survivors 13 and 95
-------------------

A later full run left two more survivors besides the four above::

    survivor 13 (all): rtl/read_buffer.sv:123: u_request_queue.u_read_buffer.split_last[36] stuck at 1 in 'split_last[head]', in the logic of u_request_queue.u_read_buffer.drain_resp
    survivor 95 (control): rtl/register_bank.sv:95: u_register_bank.take stuck at 1 in 'take & xfer_command[0]', in the logic of u_register_bank.clear_start

Survivor 13 gives the beats drained from read buffer entry 36 the response
held for the closing visit of a split wrap word instead of the entry's own.
This shows at ``axi_rresp`` only when that entry holds an error, which the
few random reads outside the data region seldom hit. The errors run now ends
with a wrapping read that starts inside a word, so OKAY is held, and then 128
single-beat reads from 0x071C4000 up, one through each of the 128 entries.
Every one must answer DECERR.

Survivor 95 raises ``clear_start`` in every mclk cycle while the command bits
of the last ring write have bit 0 set, so a memory clear starts again as soon
as it ends and the AXI operations waiting behind it never resume. The existing
clear tests wrote ``CMD`` again for their snapshots while the first clear was
still running, which cleared the held bits and hid the restart. The ring run
now ends with a clear of row 7000 after which the ring stays quiet. Eight
words read behind the clear must come back, and the clear must write 2048
columns.

Each mutant was planted by hand in a copy of the RTL and run with the twelve
runs of the top-level testbench:

.. list-table::
   :header-rows: 1

   * - survivor
     - catching test
     - planted mutant
   * - 13, response of entry 36
     - ``test=errors``, DECERR from every read buffer entry
     - ``test=errors`` fails with ``R beat 0 resp 0, expected 3`` for the read
       at 071c40c0; the other eleven runs pass
   * - 95, clear start without a take
     - ``test=ring``, one clear for each ``CMD`` write
     - ``test=ring`` fails: one read still waiting after 100 us, 8066 columns
       cleared instead of 2048; the other eleven runs pass

With the clean RTL every run passes. The two checks add 34 us of simulated
time to the 5531 us of the twelve runs (0.6%), and the write and read figures
of ``test=workload`` and ``test=order`` are unchanged.

Survivors 11, 18, 21 and 102 were planted again and pass all twelve runs with
the new checks. None of them reaches a port in the RTL:

- 11 keeps the aclk controller's own flops on aclk during a shift. There the
  clear latches hold those flops in their cleared state, and the clear lasts
  two aclk cycles after the shift, so the state that follows is the same.
- 18 clears the parity register in cycles without a beat. The decoder takes
  the syndrome in the cycle after a word's last beat, so only a gap between
  the beats of one word would show it, and the interface excludes such a gap.
- 21 drops bit 19 of the low half of a check-line entry. Only bits 18:0 and
  50:32 of an entry are ever read.
- 102 changes byte 0 of a packed W beat only while its strobe is low, because
  the parked part of a split narrow wrap never covers lane 0. The WDB write is
  masked by the strobes, so the byte is never stored.

``signoff run signoff/iecc.toml --only lock,design,bench,mutants -j 4`` on the
working tree over commit b46423a passed both bars::

    PASS  mutants      2 of 2 items passed, 406 s
            note: survivor 11 (all): rtl/clock_mux.sv:8: u_aclk_occ.u_occ_select.select stuck at 0 at pin S of u_aclk_occ.u_occ_select.u_mux
            note: survivor 18 (all): rtl/syndrome.sv:66: u_decoder.u_syndrome.syndrome_parity stuck at 0 in 'if (beat_valid) begin', in the logic of u_decoder.u_syndrome.syndrome_parity
            note: survivor 21 (all): rtl/sram_256x32.sv:27: u_request_queue.u_check_buffer.clb_wr_data[19] stuck at 0 at pin din0 of u_clb0.u_sram
            note: survivor 102 (control): rtl/axi_slave.sv:428: u_axi_slave.w_acc_strb[0] stuck at 1 as the condition of 'w_out_data[8*j +: 8] = w_acc_data[8*j +: 8];', in the logic of u_axi_slave.w_out_data

Its mutant list gives 13 as caught by ``test=errors`` and 95 as caught by
``test=ring``.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all (bar 26 of 30)
     - 26 caught
     - 27 caught (90%)
   * - control (bar 14 of 20)
     - 18 caught
     - 19 caught (95%)
