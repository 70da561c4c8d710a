First bench run on the integrated RTL
=====================================

The top-level bench ran in the sign-off command on the RTL of commit 42addc2
(``signoff run signoff/iecc.toml --only lock,design,bench``). Six runs passed
and the six reset runs failed, on three faults::

    FAIL  bench        12 of 18 items passed, 43 s
      fail run/test=reset_m: ERROR 528328000 scoreboard: R beat 0 at 00004140 data
           0000ff0000000000, expected 5f500c31fcd17bd3
      fail run/test=reset_a: ERROR 469418000 scoreboard: R beat 0 at 000041c0 ...
      fail run/test=reset_all: ERROR 293702000 scoreboard: word 00000320 read as a
           mix of the old and the new word
    figures: bench_read_cycles_per_8_words=36

.. list-table::
   :header-rows: 1

   * - fault
     - runs
     - cause
   * - F1
     - ``reset_a``
     - ``axi_awready`` and ``axi_arready`` were still high at the first aclk
       edge after ``arst_n`` fell
   * - F2
     - ``reset_m``, ``reset_a``, ``reset_all``
     - a WRAP write whose wrap point lies inside a word was split into two
       operations on that word; a reset between them left the word half
       written, and it decoded clean
   * - F3
     - ``reset_all``
     - a ring frame that started in the first rclk cycle after ``rrst_n``
       lost its header but passed its data word with ``ring_out_valid`` high

The sustained read figure was 36.00 mclk cycles per 8 words in the workload
run, and 36.50 for two interleaved streams in the order run, where each of
32 groups was filled once. The fixes follow in the request path (each word is
one operation, written or read whole), the AXI slave and the ring node.
