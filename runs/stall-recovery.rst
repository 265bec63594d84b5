Core stall recovery
===================

Run: ``signoff run signoff/petunia.toml --only lock,design,bench`` at commit 39a221b, the
first full run of the testbench on the whole chip. Nine of the twelve runs passed.

Failures
--------

::

    fail run/test=stall,seed=4: DAC pair 579 for ADC pair 573 is (-33, -60), expected (11, 57)
    fail run/test=spi_reset,seed=5: STATUS in core_reset (0x03) is 0x41, expected 0x1
    fail run/test=spi,seed=7: STATUS.underrun after clear_underrun is 0x40, expected 0x0

Diagnosis
---------

* After a stall of three sample periods the DAC sent the output of an ADC pair eight samples
  old. A skip of the core moved the DAC write pointer by several Gray steps at once, so the
  skipped entries looked written, and the qualified read took a word from the FIFO's last lap.
* The core skipped stale pairs only with four or more waiting. With two waiting it ran them
  in order and caught up by 0.13 core cycles a sample, so every pair missed its DAC read for
  about 20 us and a ``clear_underrun`` in that time was lost.
* The sticky underrun flag was reset by the converter's own reset only, although a core
  reset resets both sides of both FIFOs.

Fix
---

Commit d7640d8: the core takes the newest pair whenever two or more wait at a slot start, and
writes each skipped DAC FIFO entry as not stored, one a cycle, so the read side never sees an
unwritten entry as written. After the pointer stood still for seven periods or more, the first
two entries it passes are left out too, since a 4-bit pointer can alias. The underrun flag is
reset with either soft reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Zero pairs after a stall of k periods
     - 41 or more for k = 2
     - k or k + 1 (up to k + 3 for k of 7 or more)
   * - Stale words
     - one a lap old after k = 3
     - none in 1,920 scratch runs of 1 to 65 periods
   * - Bench runs passing
     - 9 of 12
     - 12 of 12 (after the testbench followed the documents' new rule)

The two rules are written in the interface and the specification. Not checked: a core
clock below about 118.8 MHz, where the core would drop a pair whenever two wait.
