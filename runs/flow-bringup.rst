Flow bring-up on a throw-away netlist
=====================================

The flow was first run on a throw-away netlist that has the top's real ports, the
real clock controllers and SRAM wrappers with their seven macros, and about 6,000
cells of filler logic. Its runs live only in the build folder. Each stage ran end
to end, through the trial clock tree, in about five minutes on 8 threads.

Scan replacement
----------------

OpenROAD's ``scan_replace`` turned every ``dfrtp`` into the two-output
``sdfrbp``, although the two-output flops are on the don't-use list, and left
the scan enable and scan input of every flop open::

    sky130_fd_sc_hd__sdfrbp_1 18
    [WARNING ODB-0045] Failed(termSize) to swap: sky130_fd_sc_hd__sdfrbp_1 -> sky130_fd_sc_hd__sdfrtp_1

The flow now swaps each flop for its single-output twin of the same drive in
``flow/scan.tcl``: ``dfxtp`` to ``sdfxtp``, ``dfrtp`` to ``sdfrtp``, ``dfstp``
to ``sdfstp``.

Clock controller cells
----------------------

The first trial tree put 0.7 ns into the wire between the controller's clock
gate and its select mux. The tree builder had moved the mux 700 um, from beside
the mclk pin to the middle of its sinks::

    u_mclk_occ.u_select.u_mux 1604940 1433440 PLACED   (placed.odb)
    u_mclk_occ.u_select.u_mux 1419560 723520 PLACED    (cts.odb)

The controllers are now gathered beside their clock pins after global placement,
and their gate and two muxes are held (FIRM) from then on. The gate's load fell
from 0.151 pF to 0.005 pF and its delay from 0.71 ns to 0.27 ns.

Checks
------

The flow checks failed as they should on this netlist before the fixes: 1,226
open scan inputs counted as unconstrained endpoints, cells of an unlegalized
global placement reported off the rails by ``check_power_grid``, and, in shift
mode, the controllers' latches without a clock while mclk was held by case
analysis. The global placement stage now ends with a legal placement, open scan
pins are counted apart until the chains are stitched, and mclk and aclk are
clocks in shift mode too.

A trial ``signoff run --early`` on this netlist also showed that the locked
limits give no port entry for shift mode on the AXI and DFI pins, nor a driver
for the clock and reset pins; the entries that the SDC needs are proposed in
``flow/signoff_proposal.toml``.
