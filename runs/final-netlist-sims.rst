Final-netlist simulations
=========================

Run: ``make scan-shift-sim bist-netlist-sim FINAL_NETLIST=build/route/petunia.v`` on the routed
netlist of the signed-off layout, four-state in the team's simulator with the kit's cell and
pad models and the bond pad's own model. ``make signoff`` runs both after the sign-off. The
lines below are from the repeat of the final run at commit 6a08910 (``runs/release-1.0.rst``),
whose routed database equals that of the final run at 0f46863 byte for byte; the final run
gave the same results. Both runs are functional and carry no delays from the layout.

Release 1.1
-----------

``make signoff`` ran both simulations on the routed netlist of each level's final run of
release 1.1, both at commit a83375b, and both passed. The memory test now moves its stuck bit
through every memory in turn, so each flag of ``BIST_FAIL`` rises once: nine faulty runs at
``petunia`` (flags 0x0001 to 0x0100) and ten at ``petunia3`` (to 0x0200), between a clean
run at the start and another at the end, each test within 10,790 core cycles at ``petunia``
and 10,611 at ``petunia3``.

.. list-table::
   :header-rows: 1

   * - Run
     - ``petunia`` (a83375b)
     - ``petunia3`` (a83375b)
   * - Scan chains, flops
     - 2,093, 2,093, 2,093, 2,092
     - 2,533, 2,533, 2,533, 2,532
   * - Scan shift checks
     - 16,953, 0 errors, 44 held flops, 1,470 reset nets watched
     - 20,473, 0 errors, 44 held flops, 1,779 reset nets watched
   * - Memory test flags
     - each of bits 0 to 8 once, none in the clean runs
     - each of bits 0 to 9 once, none in the clean runs

The sections below give the release 1.0 lines.

Scan shift
----------

``tests/scan/scan_chains.py`` traces the four chains through the netlist from each ``scan_in``
pin to its ``scan_out`` pin, through the output's gate with ``test_mode``, and writes their
order for the bench. ``tests/scan/scan_shift_tb.sv`` then holds ``test_mode`` and ``scan_en``
at 1, shifts 6,287 cycles of 0s and 1s at 20 MHz on ``clk``, and compares every output bit with
what the traced order predicts. Twice during the shift it stops the clock and checks that the 44
synchronizer and soft-reset flops hold their value, and it watches all 1,456 reset nets, none of
which may assert while shifting::

    INFO chain 0: 2093 flops, 4194 outputs compared, 0 wrong
    INFO chain 1: 2093 flops, 4194 outputs compared, 0 wrong
    INFO chain 2: 2093 flops, 4194 outputs compared, 0 wrong
    INFO chain 3: 2092 flops, 4195 outputs compared, 0 wrong
    INFO 16953 checks, 0 errors
    SCAN SHIFT PASS

Memory BIST
-----------

The testbench's ``bist`` run (``+test=bist +seed=9``, core clock 8.333 ns) runs on the netlist.
It starts the memory test over SPI six times, once clean, then with one stuck bit injected in
each kind of memory in turn (a capture bank, ``XSPEC``, one of the 512x32 memories ``ASPEC``
and ``PREV``, a tap bank), and once clean again, and reads ``BIST_FAIL`` after each (bits 0 to
8 in the order ``CAP_RX_E``, ``CAP_RX_O``, ``CAP_TX_E``, ``CAP_TX_O``, ``XSPEC``, ``ASPEC``,
``PREV``, ``TAP0``, ``TAP1``). It then tracks, and starts a test during a
divide phase::

    INFO  107679.0 ns: BIST_FAIL 0x0000 with a fault in ''
    INFO  246144.0 ns: BIST_FAIL 0x0001 with a fault in 'cap'
    INFO  355734.0 ns: BIST_FAIL 0x0010 with a fault in 'xspec'
    INFO  465056.0 ns: BIST_FAIL 0x0020 with a fault in 'spectrum'
    INFO  574571.0 ns: BIST_FAIL 0x0080 with a fault in 'tap'
    INFO  681588.0 ns: BIST_FAIL 0x0000 with a fault in ''
    INFO  981224.0 ns: bist_start at most 6.8 us into the divide phase
    INFO 1272414.0 ns: 712 checks, 0 errors, 11626 DAC pairs
    BENCH PASS

Each test took at most 10,606 core cycles. Each fault sets the one flag of the memory that
holds it (``CAP_RX_E``, ``XSPEC``, ``ASPEC``, ``TAP0``), and the clean test after the faults
reads 0 again.

What they do not cover
----------------------

* Neither run carries the layout's delays, so they show function, not timing; timing is the
  sign-off's ``slack`` check.
* Scan capture is not simulated, and no test patterns were generated; only shifting is.
* Each kind of memory gets one stuck bit in one instance; the other instances of a kind, other
  fault kinds (coupling, address faults) and the two-port tap bank's second port under a fault
  are not injected.
