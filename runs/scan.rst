Scan chains at placement
========================

The RTL at CHIEN_WIDTH 69 was taken through synthesis and global placement, and
the 16 scan chains were stitched on the placed database at the start of the
placement stage (``flow/scan_chains.tcl``, sourced by ``flow/place.tcl`` ahead
of repair and legalization). The chain description is written to
``scan_chains.tsv`` in the build folder, one row for each flop with its chain,
domain and position from the scan input (0 is loaded first), and one row for
each lockup latch. Timing is at the slow corner with placement parasitics.
Hold, the clock tree and routing were not run.

Chains
------

Each flop's domain is found by tracing its clock pin back through clock gates
and buffers to the domain's clock mux. The controllers' own flops trace to the
controller's clock select instead. Chains go one at a time to the domain whose
chains would otherwise be longest, which gives 11, 4 and 1. Within a domain the
flops are cut into vertical strips of equal count, and each strip is walked
down its west half and back up its east half in 40 um bands. Both ends of every
chain therefore lie at its north end, towards the test pins in the north gap.

.. list-table::
   :header-rows: 1

   * - domain
     - scan flops
     - chains
     - flops per chain
   * - mclk
     - 11,760
     - 11
     - 1,067 to 1,082
   * - aclk
     - 3,492
     - 4
     - 869 to 883
   * - rclk
     - 292
     - 1
     - 292

The 14 flops of each clock controller (counted in the table) head the chain of their domain that
starts nearest to them (chain 10 for mclk, chain 0 for aclk), followed by a
lockup latch (``scan_lockup_mclk``, ``scan_lockup_aclk``, dlxtn_1 on the
controller's own clock). These are the only two latches added. No chain ends on
the first stage of a synchroniser: every chain ends on a plain register (the
read-data capture flops of the SRAMs, for most mclk chains). The chain links
add up to about 266 mm, 17 um per link, counted between cell origins. Each
``test_so`` port keeps the buffer that synthesis put behind the RTL's constant,
now fed by the last flop of its chain.

Scan enable
-----------

The first stitched run left ``test_se`` on one net with 18,955 loads, because
the constraints hold it by case analysis in every mode and ``repair_design``
leaves a constant net alone. Lifting the case during repair gave a chain of 22
buf_16 in series, 17 ns from the pin to the last flop. The script now builds
the tree itself: leaf buf_8 for at most 24 loads gathered by location, then
buf_16 for at most 6, up to one root on the port. ``flow/place.tcl`` lifts the
case on ``test_se`` and ``test_mode`` while ``repair_design`` runs, so that
repair sizes this tree and also buffers ``test_mode``, whose slew was 2.54 ns
against the limit of 1.0 ns. With placement parasitics in shift mode::

    scan enable tree: 1365 buffers in 6 levels
    worst SCE slew 0.687394 at u_encoder.data[121]$_DFF_P_/SCE
    worst tree slew 0.801412 at scan_enable_buffer_6_1/X

The placement stage without chains and with them, from the same global
placement:

.. list-table::
   :header-rows: 1

   * - figure
     - without chains
     - with chains
   * - standard-cell area
     - 821,094 um2
     - 847,271 um2
   * - worst mclk slack (func)
     - +1.097 ns
     - +0.994 ns
   * - worst aclk slack (func)
     - +3.790 ns
     - +3.793 ns
   * - run time of the stage
     - 27 s
     - 36 s

``make ci-flow`` stops at global placement and is unchanged (33 s for its
checks on this build). ``make flow-checks CHECK_STAGE=placed`` passes in all
three modes, with no scan pin left open.

Shift simulation
----------------

``make scan-sim`` writes the netlist from ``placed.odb`` and simulates it in
Icarus with the kit's functional cell models (``-DFUNCTIONAL -DUNIT_DELAY=#1``)
and the quiet SRAM models. The bench runs 400 ns in functional mode, raises
``test_mode`` and ``test_se`` together with sclk held low for 120 ns, and then
gives 2,228 sclk pulses (twice the longest chain and 64 more) with mclk and
aclk running. Each chain gets its own pseudo-random stream. Every bit must leave
``test_so[i]`` exactly the chain's length of edges after it entered, and in the
last 32 edges every flop must hold the bit that its position in the chain file
predicts. A mismatch or an X fails. The result counts one check for each chain
output and one for each flop.

The first simulation failed on the four aclk chains::

    FAIL test_so[3] is x after edge 868, expected 1
    FAIL test_so[1] is x after edge 869, expected 1
    FAIL test_so[4] is x after edge 869, expected 0
    FAIL test_so[0] is 0 after edge 882, expected 1
    15556 passed, 4 failed

The aclk controller moved its select to sclk 286 ns after the pin edge, so the
first four sclk pulses were lost. With ``SCE`` on ``test_se``, the controller's
own flops became a shift register on aclk as soon as ``test_se`` rose, while
they still had to run the switch to sclk, and the switch then waited on
whatever was shifted into them. Their scan enable is now ``test_se`` AND the
controller's own clock select (``scan_enable_gate_mclk``,
``scan_enable_gate_aclk``), so they shift only once they are on sclk. The aclk
select then moved 72 ns after the edge, and the mclk select 55 ns after it::

    15560 passed, 0 failed

With two neighbouring flops of chain 5 swapped in a copy of the chain file
(``make scan-sim SCAN_CHAINS=...``), the simulation fails as it should::

    FAIL u_r_fifo.entries[10][66]$_DFF_P_ (chain 5, position 100) is 1 after edge 2198
    FAIL u_request_queue.u_read_buffer.fifo_data[0][64]$_DFF_P_ (chain 5, position 101) is 0 after edge 2198
    15558 passed, 2 failed

The simulation takes about 3.5 minutes, most of it in the simulator.

Not checked
-----------

- Hold on the chain links in shift mode. The placement stage times the
  functional mode only, and the links between flops on different leaf gates
  need hold repair in shift mode once the tree is built. The simulation uses
  unit delays and ideal clocks, so it says nothing about timing.
- Capture mode and the return from shift, the skew between chain ends of the
  three trees, and the equivalence and crossings checks of the stitched
  netlist. The new path from each controller's select latch (on its
  functional clock) to its flops' scan enable (on sclk in shift) is for the
  crossings check to judge.
- The floorplan rules ``scan`` and ``chains`` fail on the placed database,
  because they look for ``test_se`` on each leaf gate and for a flop directly
  on each ``test_so``, and both now pass through buffers. CI runs them on the
  global placement, where the chains are not yet stitched.
- The leaf clock nets carry the names of their leaf cells, which Verilog does
  not allow in one module. The simulation renames those nets in its copy of
  the netlist (411 of them).
