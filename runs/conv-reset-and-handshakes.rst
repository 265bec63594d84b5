conv_reset and the handshakes with clk stopped
==============================================

Three defects of the released RTL at both levels, each mended in the RTL and each with a
testbench check that fails on the released RTL and passes on the mended one. The layouts of
both levels were then run again from the synthesis on, with the slits stage on top, and signed
off in full.

conv_reset in the middle of a slot
----------------------------------

Cause. ``conv_reset`` entered the asynchronous reset of the core's FIFO side, which also held
the slot timer (``slot_start``, ``slot_cycle``, the read pointer). The stages that the timer
steers sit on ``rst_core_n``. The lanes shift their delay line and ``base_word`` loads at the end
of cycle 0, but ``history`` takes the slot's output only at the end of cycle 7, so a reset that
landed in cycles 1 to 7 left the lanes one entry ahead of the bulk delay. The first slot after
the release loaded the same base word again and the lanes shifted it in a second time, so the
next D + 13 x N_LANES - 1 outputs were formed with the wrong entries. The clear was also
asynchronous to ``clk`` and reached the slot clock gates' enables, the lanes' tap read enable
and the swap logic.

Fix. ``conv_reset`` now enters the core only through a two-stage synchronizer
(``u_clk_rst.u_sync_conv``), whose output ``conv_hold`` holds off slot starts. The slot in
progress completes. While held and idle, the read pointer follows the synchronized ADC write
pointer, so waiting pairs are dropped. Once the timer is idle the core raises ``conv_quiet``,
clears its own DAC FIFO write pointer and ``dac_widx``, and ``conv_quiet`` alone asserts the
FIFOs' converter-side reset, so the pointers return to zero only while no slot can start.
``conv_reset`` itself still resets the DAC output stages, the underrun flag and the ``mute`` and
``irq`` synchronizers at edge 24, which feed only pins and synchronizers. The core's FIFO side and
slot timer are on ``rst_core_n``; the reset ``rst_fifo_core_n`` is gone.

Snapshot reads with clk stopped
-------------------------------

Cause. The SPI side took the snapshot as ready when the synchronized acknowledge toggle equalled
its request toggle. Each read toggles the request at edge 8, so with ``clk`` stopped two reads
left the toggles level again and the second read returned the snapshot held from before the
stop, whatever register it addressed.

Fix. A flag set at edge 8 of each read and cleared when the synchronized acknowledge changes: the
snapshot is taken only when the acknowledge matches the request and has changed since this
frame's request, so every snapshot read with ``clk`` stopped returns 0x0000.

Register writes with clk stopped
--------------------------------

Cause. Each write toggled one request bit and the core took a write when the synchronized level
differed from the last level it had seen. Two toggles while ``clk`` was stopped left the level as
it was, so both writes were lost, and of three only the last reached the core.

Fix. A queue of 16 writes to the core. The SPI side stores address and data in the entry at its
write pointer and steps the pointer's Gray code at edge 24. The core sees the pointer through
two-stage synchronizers and applies one entry a cycle, in order; its Gray read pointer goes back
to the SPI side, which finds the queue full from it. The entry that the core applies next is
held in a core register (``queue_head``) that takes it in every cycle, so that the path from the
core's read pointer to the configuration copies stays within one register stage (the first trial
without it missed setup by 0.028 ns at ``petunia3`` on that path, through the shift mode's hold
cells). A write reaches the core's copy at the same edge as before, the third or fourth core
edge after edge 24. A write that finds 16 waiting reaches only the SPI side's register.

Reset-domain crossings
----------------------

The sign-off does not judge reset-domain crossings, so every register that an asynchronous
reset of one domain clears while registers of another reset take its fan-out was listed from the
synthesized netlist (``tests/resets/reset_crossings.py``, ``make reset-crossings``). The script
traces each flop's clock and reset to their sources with ``test_mode`` at 0, finds every
combinational path from a flop to a flop of the same clock whose reset lacks one of the source's
assert sources, groups them by reset and register, and holds each group to a line with its reason
in ``tests/resets/reviewed.txt``. It runs in CI and in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Groups
     - Result
   * - the RTL of 129c4cc
     - 415
     - ``RESET CROSSINGS FAIL (97 problems)``: 54 unreviewed groups from registers that
       ``conv_reset`` cleared (43 of them from ``slot_cycle`` and ``slot_start``), 7 of the old
       write handshake, and lines of the table that match nothing in the old netlist
   * - ``petunia``, this RTL
     - 389
     - ``RESET CROSSINGS PASS``
   * - ``petunia3``, this RTL
     - 389
     - ``RESET CROSSINGS PASS``

::

    FAIL crossing not reviewed: rst_n+u_core.u_spi_regs.conv_reset+u_core.u_spi_regs.core_reset -> none | u_core.u_conv_adc.slot_cycle -> u_core.u_conv_adc.dc_diff_i
    FAIL crossing not reviewed: rst_n+u_core.u_spi_regs.conv_reset+u_core.u_spi_regs.core_reset -> none | u_core.u_conv_adc.read_pointer -> u_core.u_conv_adc.sample_word
    RESET CROSSINGS FAIL (97 problems)

Three groups had no reason at first: a monitor or memory-test event (``check_fail``,
``mute_event``, ``bist_done``) in the core cycle in which ``core_reset`` asserts may set its bit
of ``IRQ_STATUS`` or not. The guide now says that either outcome holds (section Requests that
meet), and the bit has a whole core cycle to settle before anything takes it. The 291 groups in
which a core-reset register feeds a register without reset rest on one reason per unit (the slot
pipeline, the lanes, the estimator, the monitor, the transform engine, the SRAM wrappers, the DAC
FIFO words): the unit's control is reset with its source and reloads the register before use, as
the four-state run of ``make xcheck`` also shows. They were read unit by unit, not proved
register by register. The script is structural and looks at no timing window.

Testbench checks
----------------

Each check fails on the previous RTL and passes on this one, at both lane counts, in Verilator (the
sign-off's bench) and in the team's simulator (``make sim``).

* ``test_resets`` (seeds 6 and 16) ends with ``conv_reset`` swept over one sample period: edge 24
  of the ``CTRL`` write lands 1 ns plus 0 to 13 core periods after a rising edge of ``adc_clk``,
  which puts it in every slot cycle, with taps loaded from one block and tracking stopped (one
  path of 0.25 + 0.125j, noise of rms 500, ``GAIN_MIN`` = ``GAIN_TARGET`` = 45). The bench cannot
  read the taps, so it fits them by least squares on 2,048 outputs, rounds them, and requires the
  rounded taps to give every one of those outputs bit for bit, or the check fails. A model in the
  order of the processed pairs then predicts every DAC word from the fifth edge after each
  release for D + 13 x N_LANES + 16 pairs, and passes only where one of the possible sets of
  processed pairs (the last before the reset, the first four edges after it) explains every word
  bit for bit.
* ``test_stall`` starts with seven snapshot reads in a row with ``clk`` stopped, across five
  registers, all expected 0x0000, then correct reads after the restart; later it writes
  ``GAIN_STEP`` and ``GAIN_MIN`` with ``clk`` stopped, and then ``IRQ_ENABLE``, ``GAIN_STEP`` and
  ``GAIN_MIN``, and checks the exact output at the new gain, ``GAIN_CUR``, the ``irq`` pin and the
  values read back.

On the previous RTL (``signoff run signoff/petunia.toml --only design,bench``, 14 of 17 items)::

    ERROR  633726.0 ns: conv_reset at 1.0 ns after a rising edge of adc_clk: no drop of pairs explains the outputs of ADC pairs 5678 to 5783 with the fitted taps; best has 27 wrong, by up to 41
    ERROR   21584.0 ns: snapshot read 2 with clk stopped (0x10) is 0x81, expected 0x0
    ERROR  299288.0 ns: DAC pair 2733 for ADC pair 2727 is (195, 212), expected (120, 131) at gain 37

13 of the 14 trials fail in both seeds. On this RTL every trial reads ``0 of 80 to 122 outputs
wrong, worst difference 0``, and every bench run passes at both levels. The twelve runs take
13.3 s in Verilator at ``petunia`` (8.8 s before) and 19.3 s at ``petunia3``.

Weaknesses of the checks, as they stand: the hold is at least about 23 sample periods, the length
of two SPI frames at 10 MHz, so holds of 1 to 22 periods are not reached; inside the reset each
DAC component may be the predicted value or zero on its own, because the output registers reset
at edge 24 and can clear the Q half of a pair alone; the least-squares fit is not proved exact for
every seed, though the check fails rather than passes where it is not; two writes to one register
with ``clk`` stopped are not tried; the three-write case's failure on the previous RTL shows only
in a run without the two-write case, because the bench prints at most 40 errors.

Layout runs
-----------

Both levels were laid out again from the synthesis on at 594ef19's RTL, with the flow of
244e06e, and the ``slits`` stage drew the slits in the supply spokes on each final database as
it did for release 1.2. The runs that led there, with the sign-off's own slack and electrical
checks (``signoff run signoff/LEVEL-slits.toml --only slack,electrical``) on each:

.. list-table::
   :header-rows: 1

   * - Run
     - ``petunia``
     - ``petunia3``
     - Finding
   * - First RTL of the mend, without ``queue_head``
     - not judged (its final database was stale, see below)
     - setup -0.028 ns, ``queue_read[0]`` to ``dc_shift[2]``
     - the path from the core's read pointer through the queue's multiplexer and the address
       decode to the configuration copies carried 3 ns of delay cells, which the shift mode's
       hold puts on the SPI words' paths that it shares; ``queue_head`` takes the multiplexer
       into a register stage of its own
   * - With ``queue_head``
     - setup +0.767 ns, hold +0.125 ns; electrical failed
     - not judged
     - the scan enables of six memory clock gates at 2.71 ns against 2.51: the route stage
       repaired slew with the modes' case analysis in force, so ``scan_en`` was never repaired
       there
   * - Route stage repairing the test pins' nets with margins
     - setup +0.784 ns, hold +0.125 ns, electrical pass
     - setup +0.180 ns (``rst_n`` to the reset bypass mux), hold +0.155 ns, electrical pass
     - the released layouts

A stage's DEF and netlist had no recipe in the Makefile, so after the route stage ran again make
kept their old dates and did not rebuild the GDS or the sign-off's database from them. The first
slack check of ``petunia`` after the ``queue_head`` change read that stale database and gave the
same figures as before it; the recipe is mended (244e06e) and the figures above come from
databases rebuilt after it.

``petunia3``'s worst setup path runs from ``rst_n`` to the reset bypass mux of ``rst_cfg_n``
against its bound of one core period: 4.5 ns of the path are the delay cells of the shift mode's
removal check through the bypass, a trade-off that the closure runs of release 1.0 met too
(``runs/closure.rst``). It is 0.064 ns under release 1.0's setup margin of +0.244 ns; no limit
is missed, and it is listed as open.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on the build above, ``petunia`` at 244e06e (about 70
minutes with its own checks and views) and then ``petunia3`` at 0dba3f5, which changes documents
alone (about 77 minutes), each with the kit's extra DRC rules. ``make clock-report`` and ``make
port-timing`` followed at each level.

::

    SIGNOFF PASS petunia-slits: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS petunia3-slits: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``petunia`` 1.2
     - ``petunia`` 1.3
     - ``petunia3`` 1.2
     - ``petunia3`` 1.3
   * - Setup, worst (slow corner)
     - +0.743 ns
     - +0.784 ns (DAC pins, shift)
     - +0.376 ns
     - +0.180 ns (``rst_n`` to a bypass mux)
   * - Hold, worst (fast corner)
     - +0.134 ns
     - +0.125 ns
     - +0.124 ns
     - +0.155 ns
   * - Synthesized cells, registers
     - 60,232, 8,371
     - 61,418, 8,730
     - 74,254, 10,131
     - 75,332, 10,490
   * - Cells, buffers and ties aside
     - 57,028
     - 58,219
     - 70,294
     - 70,926
   * - Placed utilization of cells and memories
     - 54.5%
     - 55.7%
     - 54.1%
     - 55.0%
   * - Power over the workload run
     - 62.56 mW
     - 63.35 mW
     - 81.15 mW
     - 80.97 mW
   * - Static drop at 1.25 times peak, VDD and VSS
     - 0.45%, 0.57%
     - 0.46%, 0.45%
     - 0.52%, 0.58%
     - 0.41%, 0.65%
   * - Worst TopVia2 cut, share of the allowed density
     - 53%
     - 52%
     - 72%
     - 72%
   * - Idle against peak cell power
     - 8.9%
     - 9.0%
     - 7.5%
     - 7.8%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Lines and branches covered
     - 99.65%, 98.69%
     - 99.77%, 98.82%
     - 99.65%, 98.69%
     - 99.77%, 98.82%

The frozen check of the slits against each final database found 0 cells added, removed, moved
or resized and 2 nets rerouted at both levels, and the fault check caught every planted fault,
the scan fault on its new context among them. Every own check passed on the routed netlists and
the slits' layouts (floorplan, pad order and table, scan shift, netlist BIST, unknown outputs,
reset-domain crossings, IR drop and current density, idle power), and ``make views`` ended
``VIEWS PASS`` at both levels. The hand-off models give ``spi_mosi`` +0.23 ns of setup at
``petunia3``'s slow corner (+1.44 ns at release 1.2) and +2.28 ns at ``petunia`` (+1.63 ns); the
cause of the drop at ``petunia3`` was not traced.

A fresh clone of e3ffffe, which changes two comments of ``constraints/crossings.sdc`` after the
records, ran ``make route`` from an empty build folder: its synthesized netlist and its
``6_route.odb`` equal the recorded build's byte for byte (sha256 2c44488c... and 2dd5b2f0...).

``signoff run signoff/petunia-slits.toml --release`` then ran on ``petunia``'s recorded build
at e3ffffe: ``SIGNOFF PASS petunia-slits: 32 passed``, the record check 20 of 20 against the new
rows, nothing open (the extra rules are left out at a release of this size, as the run notes).
CI ran on clean clones with an empty HOME and passed: 0dba3f5 in 19 min 12 s beside
``petunia``'s sign-off, e3ffffe in 17 min 40 s beside the release run.

Not run: a fresh clone through the whole sign-off at either level, and the release run at
``petunia3``, for lack of time.
