Scan test
=========

Every flip-flop of ``iecc`` is a muxed-D scan flip-flop on one of 16 scan
chains, and each chain lies inside one clock domain. The mclk and aclk domains
are clocked in test mode through their on-chip clock controllers
(``u_mclk_occ`` and ``u_aclk_occ``). A controller passes sclk while the
chains shift, and after a trigger it passes exactly two pulses of the
functional clock for an at-speed capture. The rclk registers run on sclk
whenever ``test_mode`` is high (``u_rclk_mux``). The modes and the pins that
select them are given in the interface chapter, section Test modes. This
chapter gives the chains and the procedures that a tester follows.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - pin
     - use in test
   * - ``test_mode``
     - high for the whole test, from before the first shift to after the last
       unload
   * - ``test_se``
     - high to shift, low to capture
   * - ``test_domain``
     - domain of the next capture, 0 for mclk and 1 for aclk
   * - ``test_trigger``
     - a rising edge starts the capture pulses
   * - ``test_si[i]``, ``test_so[i]``
     - scan input and output of chain ``i``
   * - ``sclk``
     - shift clock, 25 MHz (40 ns)
   * - ``mclk``, ``aclk``
     - free-running functional clocks, 83.3 MHz and 75 MHz, also in shift

Scan chains
-----------

The chains are stitched on the placed database and kept through routing. The
table is taken from the chain file (``scan_chains.tsv``) of run signoff-23, the
build of release 1.6 from a clean checkout; the builds of releases 1.4 and 1.5
wrote the same file. Position 0 of a chain is next to its scan input,
so it holds the last bit shifted in. Chain ``i`` runs from ``test_si[i]`` to
``test_so[i]``.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - scan in
     - scan out
     - flip-flops
     - lockup latch
   * - 0
     - aclk
     - ``test_si[0]``
     - ``test_so[0]``
     - 883
     - ``scan_lockup_aclk``, after position 13
   * - 1
     - aclk
     - ``test_si[1]``
     - ``test_so[1]``
     - 870
     -
   * - 2
     - mclk
     - ``test_si[2]``
     - ``test_so[2]``
     - 1,080
     -
   * - 3
     - aclk
     - ``test_si[3]``
     - ``test_so[3]``
     - 869
     -
   * - 4
     - aclk
     - ``test_si[4]``
     - ``test_so[4]``
     - 870
     -
   * - 5
     - mclk
     - ``test_si[5]``
     - ``test_so[5]``
     - 1,081
     -
   * - 6
     - mclk
     - ``test_si[6]``
     - ``test_so[6]``
     - 1,080
     -
   * - 7
     - mclk
     - ``test_si[7]``
     - ``test_so[7]``
     - 1,081
     -
   * - 8
     - mclk
     - ``test_si[8]``
     - ``test_so[8]``
     - 1,081
     -
   * - 9
     - mclk
     - ``test_si[9]``
     - ``test_so[9]``
     - 1,095
     - ``scan_lockup_mclk``, after position 13
   * - 10
     - mclk
     - ``test_si[10]``
     - ``test_so[10]``
     - 1,080
     -
   * - 11
     - mclk
     - ``test_si[11]``
     - ``test_so[11]``
     - 1,081
     -
   * - 12
     - rclk
     - ``test_si[12]``
     - ``test_so[12]``
     - 292
     -
   * - 13
     - mclk
     - ``test_si[13]``
     - ``test_so[13]``
     - 1,080
     -
   * - 14
     - mclk
     - ``test_si[14]``
     - ``test_so[14]``
     - 1,081
     -
   * - 15
     - mclk
     - ``test_si[15]``
     - ``test_so[15]``
     - 1,081
     -

The chains hold 15,685 flip-flops: 11,901 on mclk, 3,492 on aclk and 292 on
rclk. A full load or unload takes 1,095 sclk cycles, the length of chain 9.

Positions 0 to 13 of chain 9 are the flip-flops of ``u_mclk_occ``, and those
of chain 0 are the flip-flops of ``u_aclk_occ``. They are clocked by the
controller's own clock, ahead of the domain's tree, so a lockup latch (a
dlxtn on the controller's clock) passes their last bit on to the rest of the
chain. A lockup latch adds no shift cycle.

``test_so[i]`` is the last flip-flop of chain ``i`` gated by ``test_mode``,
so it is low outside test mode.

Scan enable
-----------

The scan enable of every scan flip-flop and the test enable of every clock gate
inside the domains is ``test_se`` and ``test_mode`` together. The controllers'
own clock gates have their test enable tied low. An AND at the root of the scan
enable tree (``scan_enable_qualify``) combines them, so ``test_se`` has no
effect while ``test_mode`` is low.

The flip-flops of each clock controller take a second AND
(``scan_enable_gate_mclk``, ``scan_enable_gate_aclk``) with the controller's
own select of sclk. After ``test_se`` rises they keep running the switch on the
functional clock, and they enter shift only when the controller has moved its
own clock to sclk.

Shift
-----

The following rules hold at every edge of ``test_mode`` and ``test_se``:

* sclk is held low from at least 40 ns before the edge to at least 120 ns
  (three sclk periods) after it.
* mclk and aclk run at their functional rate.
* ``test_trigger`` is low.

To enter shift, ``test_mode`` and ``test_se`` are raised together, or
``test_mode`` first. Each controller closes its gate and moves its select to
sclk within the 120 ns. A shift cycle then applies ``test_si`` while sclk is
low and strobes ``test_so`` before the next rising edge. In shift, the scan
pins are timed for an input arriving up to 18 ns (45% of the period) after the
rising edge of sclk and for an output strobed 18 ns before the next rising
edge. Every chain, the rclk chain included, shifts on sclk.

Capture
-------

A capture pulses one domain, mclk or aclk, and is taken as follows:

#. At the end of the load, with ``test_se`` still high, ``test_domain`` is set
   to the domain to pulse and ``test_trigger`` is low.
#. ``test_se`` falls with sclk low, and sclk stays low for at least 120 ns.
   Both controllers move from sclk to their functional clock with their gates
   closed.
#. ``test_trigger`` rises. Exactly two pulses at the functional rate follow in
   the named domain, three to five functional cycles after the trigger, and
   none in the other domain. ``test_domain`` is held until the second pulse has
   passed.
#. ``test_trigger`` falls before ``test_se`` rises again.
#. The rclk registers capture on an sclk pulse given while ``test_se`` is
   low. sclk pulses in capture do not reach the mclk and aclk registers.
#. ``test_se`` rises with sclk low, and after 120 ns the unload starts.

The trigger is asynchronous. Each controller samples it through two
flip-flops on the functional clock, so the position of the pulses against the
trigger edge varies by one functional cycle. A trigger that rises before the
controllers have switched is still taken once.

Held pins and masked outputs
----------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - state during test
   * - ``test_mode``
     - high
   * - ``test_domain``
     - static from before ``test_se`` falls to after the second capture pulse
   * - ``mrst_n``, ``arst_n``, ``rrst_n``
     - high
   * - ``rclk``
     - low, since it is not used while ``test_mode`` is high
   * - ``mclk``, ``aclk``
     - running at the functional rate
   * - functional inputs (``axi_*``, ``dfi_rddata``, ``dfi_rddata_valid``,
       ``ring_in_*``)
     - static from before ``test_se`` falls until ``test_se`` rises again

In test mode the reset synchronisers are bypassed and the reset pins act
directly, so a reset pin taken low in shift or capture clears its domain's
registers at once and corrupts the load. The reset pins are therefore held
high through the test.

In shift the functional outputs (``axi_*``, ``dfi_*``, ``ring_out_*``) follow
the data moving through the chains and must be masked. Only ``test_so`` is
compared. In the routed netlist of run signoff-4 every output is driven from a
register, with no combinational path from an input or an SRAM, so in capture
the outputs show the state of their registers.

Capture waveforms
-----------------

The tables give one capture in each domain, with times from the falling edge
of ``test_se`` at the pin. The unit column is from the clock controller's unit
bench (the RTL with the kit's functional cell models), and the routed columns
are from the gate-level bench on the routed netlist of run signoff-4, with
delays from its extracted parasitics at the slow and fast corners. In the
routed netlist the select is observed at the select pin of the controller's
output mux, and the pulses at the mux output. The two routed columns share
their tester times. The unit bench loads the controllers in 12 shift cycles and
the gate-level bench in 16, so ``test_se`` falls at another aclk phase in the
unit bench, and its aclk figures differ from the routed ones by more than the
delay of the clock path.

mclk capture, ``test_domain`` 0:

.. list-table::
   :header-rows: 1

   * - event
     - unit bench
     - routed, slow corner
     - routed, fast corner
   * - ``test_se`` falls
     - 0 ns
     - 0 ns
     - 0 ns
   * - mclk select moves to mclk
     - 66.000 ns
     - 66.858 ns
     - 66.269 ns
   * - ``test_trigger`` rises
     - 240.000 ns
     - 240.000 ns
     - 240.000 ns
   * - first pulse, rise and fall
     - 288.000, 294.000 ns
     - 288.782, 295.010 ns
     - 288.266, 294.325 ns
   * - second pulse, rise and fall
     - 300.000, 306.000 ns
     - 300.782, 307.010 ns
     - 300.266, 306.325 ns

aclk capture, ``test_domain`` 1:

.. list-table::
   :header-rows: 1

   * - event
     - unit bench
     - routed, slow corner
     - routed, fast corner
   * - ``test_se`` falls
     - 0 ns
     - 0 ns
     - 0 ns
   * - aclk select moves to aclk
     - 75.420 ns
     - 84.060 ns
     - 70.301 ns
   * - ``test_trigger`` rises
     - 240.000 ns
     - 240.000 ns
     - 240.000 ns
   * - first pulse, rise and fall
     - 282.097, 288.764 ns
     - 290.917, 297.790 ns
     - 290.381, 297.101 ns
   * - second pulse, rise and fall
     - 295.431, 302.098 ns
     - 304.251, 311.124 ns
     - 303.715, 310.435 ns

The routed pulses are later by the delay from the clock pin through the
controller, 0.78 ns for mclk and 0.80 ns for aclk at the slow corner. The low
phase between them is shorter than half a period by the difference of the rise
and fall delays of that path: 5.772 ns for mclk and 6.461 ns for aclk at the
slow corner, 5.941 ns and 6.614 ns at the fast corner. The free-running clock
has the same narrowest phases at the controller output, and no pulse at any
mode change was narrower.

Both benches sweep the phase of the pin edges against mclk and aclk over 26
steps and load the controllers' flip-flops with random and chosen states
before each capture. In every step each capture gave two pulses in the named
domain and none in the other, on the RTL and on the routed netlist at both
corners. The gate-level bench is run by ``make occ-gate``.
