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
