Mutation check
==============

Run: ``signoff run signoff/petunia.toml --only mutants`` at commit caa66fa, the first run
once every testbench run passed, and again at commit cdee4e8.

First run
---------

::

    FAIL  mutants      1 of 2 items passed, 280 s
          fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)

The survivors of the draw over all modules were an operand bit of the monitor's gain square
(``MUTE_TH`` was tested only at its extremes), ``bist_value`` and ``multiply_load`` without
reset, ``conv_reset`` no longer resetting the sample domain's own synchronizers, a borrow bit
and the overflow of the estimator's divider, the capture's end detection, and the averaging
shift latched at the wrong time. In the control draw, ``en_xform`` held on survived.

Better tests
------------

A repeating 512-sample chirp as the ADC source makes the estimate the same at every clock
phase, so the reference model gives exact values for one block. The ``mute`` run then holds
``MUTE_TH`` on either side of a known check statistic and checks ``TAP_PEAK`` after an
``AVG_SHIFT`` write in the middle of averaging; the ``spi`` run saturates the estimate and
checks the statistic to one step; the ``spi_reset`` run checks that ``irq`` drops during
``conv_reset`` with an enabled interrupt pending.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules
     - 24 of 30
     - 28 of 30
   * - Control logic
     - 17 of 20
     - 18 of 20

Survivors left, and why no test at the pins reaches them: ``bist_value`` is reloaded on every
BIST clock before any memory sees it; ``multiply_load`` at 1 after reset only runs the
squaring jobs once during the memory clear, and every divide recomputes them; the capture's
end flag set a slot early changes nothing unless slot 511 starts 18 or more cycles late, and
its own readout then rewrites every word (read from the RTL, not simulated); ``en_xform`` held
on only adds power, which the power and idle checks will see.

Draw after the converter's clock gates
--------------------------------------

The sign-off's mutants check ran again in the second full sign-off at commit 6eebe92, after
the converter's slot pipeline and DAC FIFO got clock gates (commit 1f42b47). It caught 27 of
30 in the draw over all modules (four more proved equivalent) and 17 of 20 in the control draw
(one more equivalent), both above the bars of 85% and 70%. The survivors:

* ``bist_value`` without reset, and ``last_slot`` set a slot early, as above.
* ``en_xform`` held on and ``multiply_load`` without reset (control draw), as above.
* New: ``divide_waiting`` in the estimator without reset (control draw). At 1 after reset it
  starts one divide pass as soon as the mean is free (traced below).
* New: the scan enable of the DAC FIFO's clock gate stuck at 1, so the gate passes every core
  edge. Each edge between two advances of the write pointer then reloads the entry at the
  pointer with zero and clears its stored mark. That entry is the next to be written, and the
  DAC side reads only entries behind the synchronized write pointer, so nothing changes at the
  pins (simulated below) and the mutant only adds power. The bench may not reach inside the
  design, so no bench test can see it. It stays listed, like ``en_xform`` held on, as a
  weakness that only the power and idle checks cover. These checks were not run on the
  mutant.

The rerun at commit 54d199f drew the same mutants in both draws, with the same survivors.

Survivors traced in simulation
------------------------------

Each survivor of that draw was traced at the pins. The mutation was applied by hand to a copy
of the frozen RTL (commit 1f42b47, unchanged at 28ed375), and every testbench run ran
four-state in the simulator on the original and on the mutant. A recorder outside the
repository wrote every output pin (``dac_clk``, ``dac_data``, ``spi_miso``, ``scan_out``,
``mute`` and ``irq``) at each change, and the two records were compared change by change over
the whole run. The 12 runs give 239,193 pin changes over 12.9 ms of simulated time. A register
without reset was started at 1, and ``bist_value`` and ``multiply_load`` also at unknown.
Counters and traces inside the design, kept outside the bench, showed each mutation at work,
for example 152,270 edges of the DAC FIFO's gated clock against 11,346 in the ``bist`` run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Runs compared
     - Pins
   * - 17
     - Scan enable of the DAC FIFO's clock gate at 1
     - 12 runs, and ``stall``, ``resets`` and ``spi_reset`` at 30 more seeds each
     - equal in all 102 runs
   * - 31
     - ``last_slot`` set a slot early and held
     - 12 runs, the same 90 runs, and ``reflector`` and ``workload`` with a sample-clock gap
       before the last slot of every capture
     - equal in all runs
   * - 110
     - ``divide_waiting`` never reset, at 1 from power-up
     - 12 runs, and ``workload``, ``reflector``, ``spi`` and ``guard`` at 10 more seeds
     - ``workload`` differs at every seed, the others are equal
   * - 8
     - ``bist_value`` never reset
     - 12 runs, starting at 1 and at unknown
     - equal
   * - 92
     - ``en_xform`` held on outside BIST
     - 12 runs
     - equal
   * - 96
     - ``multiply_load`` never reset
     - 12 runs, starting at 1 and at unknown
     - equal

The DAC FIFO mutant zeroes the entry at the write pointer on every core edge between two
advances. The extra seeds cover stalls of 2, 4 and 7 sample periods at 31 clock phases, so
the pointer passes over skipped entries one a cycle while the synchronized copy lags. The
pins stayed equal. By the RTL, the output register reads only entries that the pointer passed
since it last moved, and the entry eight behind the pointer is never among them.

The early ``last_slot`` matters only when the last slot of a capture starts 18 or more cycles
after the one before. A gap in ``adc_clk`` of 80 to 600 ns, made by the recorder as each
capture reached its last slot, gave that case in all 11 blocks of ``reflector``. The mutant
then read the correlators out once early, but the read port serves the accumulation first
and the readout of the last slot rewrote all 26 words, so the pins stayed equal.

``divide_waiting`` at 1 starts a divide pass in the first memory clear after power-up. The
pass stops with the estimator's clock when the clear ends, about half way, and resumes in the
first capture. Its estimate for bin 256 then overwrites output word 0 of the capture banks,
11 cycles after the capture phase begins. In ``workload`` the capture wrote that word 2 cycles
earlier, so the first block is estimated with one output word at zero. From 517.25 us, after
the first load, to the end of the run 2,018 of the 20,458 pin states differ, all in
``dac_data`` and by one or two steps (first 0xed7 against 0xed6). In ``mute`` the first slot
writes the word at cycle 21, after the stray write. In ``guard`` and ``startup`` the first
capture begins at an unmute, so the word is zero anyway, and in ``reflector`` a core reset
ends the stray pass before the first capture. These runs are equal. The stray estimates also
reach ``PREV`` bins 248 to 250 after the clear's own writes, but the simulator gives them as
zero, the cleared value.

No test was added for it. One missing output word out of 512 changes the first block's
output power by about 0.2%, less than the spread over capture phases that the exact checks
must allow (the reference model gives 197.7 to 199.7 for the ``mute`` run's statistic). A
check that separates it would need the capture's first sample placed to the slot and the
first slot started within about four cycles of the capture phase, which depends on
synchronizer timing that no pin shows. It stays a survivor. The fix of the estimator review's
case 20 rewrites the divide without the mean divisor, and this register goes with it. These
results are for the frozen RTL.

``bist_value``, ``multiply_load`` and ``en_xform`` behave as argued from the RTL above:
``bist_value`` is reloaded before any memory sees it, ``multiply_load`` only repeats the
squaring jobs during the clear, and ``en_xform`` held on clocks the transform engine in idle
and clear without a start.

Closure run at debca06
----------------------

The sign-off's mutants check ran on the final RTL at commit debca06, after the estimator
review's cases 16 to 20. Both draws passed their bars. The numbering of this draw differs from
the one above, so the older survivors carry new numbers: 8 (``bist_value`` without reset), 17
(scan enable of the DAC FIFO's clock gate at 1), 32 (``last_slot`` set a slot early), 92
(``en_xform`` held on) and 97 (``multiply_load`` without reset). Their changes are the same as
before and stay as traced above. Three survivors were new:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 5
     - The clear of ``block_empty`` at the start of the averaging stuck at 0
     - equal at the pins in all 12 runs, no test can see it
   * - 110
     - The load condition of the averaging shift inverted, so the shift follows ``AVG_SHIFT``
       and the block count during the pass
     - caught by a new check in the ``mute`` run
   * - 102
     - ``cross_read_request`` in the estimator never reset
     - equal at the pins in all 12 runs, starting at 1 and at unknown

Each mutation was applied by hand to a copy of the RTL, and the runs were compared with the
original as above, change by change on every output pin, with the bench of that commit. The
12 runs give 276,610 pin changes, and for mutants 5 and 102 every record was equal.

With mutant 5 a block in which no bin counts leaves ``block_empty`` at 1 through the averaging
and divide of the next block, until the divide's end sets it again. The flag is read only
through ``check_en``, by the monitor's decision and at the end of the divide phase. Both reads
come after the divide's end, because the monitor's check needs the last estimate and a 16-cycle
product after it. A trace kept outside the bench ran the mutant's flag beside the original's in
all 12 runs. In the ``guard`` run the two silent blocks are followed, without a reset, by blocks
on the band-limited source, and the flags differ for 4,152 cycles. None of the 152 reads of
``check_en`` in the 12 runs saw a difference, and the check came 25 cycles after the divide's
end in every block. So the case of an empty block followed by blocks with signal, with no
reset between, already stands in the ``guard`` run and reaches the mutation. The mutant cannot
change an output, so no test was added.

Mutant 110 loads the shift on every cycle except the start of the pass, so a write of
``AVG_SHIFT`` during the averaging takes effect for the bins after it. The ``mute`` run's
earlier check wrote ``AVG_SHIFT`` in the first block after a clear, where the shift is 0 at any
setting. The new check sets ``AVG_SHIFT`` to 1 after a clear. A warm-up block estimates a path
0.3 at tap 12 on the full chirp, the path is then taken away, and the next block averages at
the shift 1 and loads half the path. ``AVG_SHIFT`` 0 is written at most 6.9 us into that pass.
``TAP_PEAK`` must read tap 12 with a magnitude of 35 to 41.

.. list-table::
   :header-rows: 1

   * - Design
     - ``TAP_PEAK`` magnitude
     - ``mute`` run
   * - Original RTL
     - 37
     - BENCH PASS
   * - Mutant 110
     - 29
     - BENCH FAIL

Mutant 102 leaves ``cross_read_request`` at its power-up value until the first edge of the
estimator's clock, in the first memory clear. A trace in all 24 runs (12 starting at 1, 12 at
unknown) found exactly one clock edge of the cross-spectrum memory at which the request
differed. At that edge the memory saw a read enable of 1 or unknown at address 0, with the
clear not yet writing. The read data is taken only in an averaging or divide pass, and the
clear then writes every word, so nothing reaches the pins. On a core reset the register keeps
its value, but the next clear follows in the same way. In these runs no core reset came while
the request was at 1. The mutant stays a survivor.

After the new check every one of the 12 runs passes in the simulator
(``make sim`` with 3 jobs, 44 s). The closure run at commit e84437d ran the mutants check
again with the new check: it drew the same mutants, caught 110, and passed with 26 of 30 in the
draw over all modules and 17 of 20 in control logic (bars 85% and 70%, three and one more
proved equivalent). The survivors are 5, 8, 17, 32, 92, 97 and 102, each traced as above.
