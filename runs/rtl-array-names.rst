Register array names at synthesis
=================================

Sign-off's ``rtl`` check failed on release 1.3 (run signoff-20) with 2,849
registers of the request queue, its partial-write unit and its check-line buffer
whose next states differ, and the read selects of u_wdb0, u_wdb1 and u_mask.
Equivalence with synth.v and both gate simulations passed, so the runs below
compare synth.v itself with the RTL. Each uses a configuration of its own with
the release's limits and block settings, synth.v as the final netlist and
``--only rtl``.

Cause
-----

The write buffer holds the beat number of each SRAM read for two cycles in
``logic [1:0] capture_beat [2]``. Yosys reads the array as a memory of two words,
and ``memory_share`` inside ``synth`` widens it into one word of four bits. The
flip-flops that ``memory_map`` then makes are named after that single word, so
capture_beat[1][1:0] comes out as capture_beat[0][3:2]. The same happens to
q_present in the write buffer, resp and pipe_error in the read buffer and
sr_check, sr_high and sr_bypass in the check-line buffer (219 flip-flops).

Sign-off reports capture_beat[0] as the one register that differs and lists
capture_beat[1][0] and [1][1] as only in the RTL. The next state of the write
buffer's stage_state reads capture_beat[1] == 3, so stage_state is not proved
either, and the failure spreads through the loops of the request queue. Keeping
the FSM encoding does not help: with ``-nofsm`` stage_state[2:0] has the same
name and coding on both sides and is still left without a partner.

The names are the same in the netlist of the RTL before commit 8f3a063 (921ae58),
which passes, and
the check passes on request_queue and write_buffer synthesised alone, with the
reset control and with the three SRAM wrappers. Which part of commit 8f3a063
keeps sign-off from pairing the renamed flip-flops on the full design was not
found.

Fix
---

flow/synth.tcl runs ``proc``, ``memory_collect`` and ``memory_map`` right after
reading the RTL, before ``synth``. Every array flip-flop then keeps the word and
bit of the RTL (capture_beat[1][0]). The FSM recoding is unchanged.

.. list-table::
   :header-rows: 1

   * - Netlist
     - rtl check
     - Registers
     - Cells
     - Area (um2)
   * - release 1.3 synth.v
     - FAIL, 4 of 6 items
     - 2,849 of 15,605 differ
     - 60,609
     - 2,270,462
   * - FSM recoding off
     - FAIL, 4 of 6 items
     - 2,868 of 15,614 differ
     - 60,545
     - 2,270,893
   * - write buffer FSM kept
     - FAIL, 4 of 6 items
     - 2,868 of 15,607 differ
     - 60,635
     - 2,271,652
   * - arrays mapped first
     - PASS, 7 of 7 items
     - 15,635 of 15,645 proved
     - 60,719
     - 2,271,729
   * - RTL of 921ae58, its synth.v
     - PASS, 6 of 6 items
     - 15,633 of 15,633 proved
     - not taken
     - not taken

With the fix, sign-off prints::

    PASS  rtl          7 of 7 items passed, 452 s
            note: not a full proof: 10 of 47310 compare points rest on 20000 random cycles (u_error_log.snap_err_addr[0], u_error_log.snap_err_addr[1], u_error_log.snap_err_addr[27] and 7 more)

The ten points are the snapshot bits behind the address bits that the request
queue ties low (log_addr[4:0] and [31:27]). Their flip-flops are the same in the
netlist of 921ae58, where they were proved, and 64 random runs of
20,000 cycles found no difference.

Not checked
-----------

The netlist has not been laid out. The equiv check (synth.v against itself), the
size check and gate simulation (24 of 24) pass on it. Structure and crossings fail on
a netlist without scan chains, on release 1.3's synth.v as well: the test_si
inputs are unread, the test_so outputs are constant and the lockup latches are
missing. Timing of the new netlist has not been run.
