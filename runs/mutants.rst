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
  would start one divide pass as soon as the mean is free. Its effect at the pins has not
  been traced and no test for it exists yet; it stays open.
* New: the scan enable of the DAC FIFO's clock gate stuck at 1, so the gate passes every core
  edge. Each edge between two advances of the write pointer then reloads the entry at the
  pointer with zero and clears its stored mark. That entry is the next to be written, and the
  DAC side reads only entries behind the synchronized write pointer, so nothing changes at the
  pins (read from the RTL, not simulated); the mutant only adds power. The bench may not reach inside the design, so no bench
  test can see it; it stays listed, like ``en_xform`` held on, as a weakness that only the
  power and idle checks cover. These checks were not run on the mutant.

The rerun at commit 54d199f drew the same mutants in both draws, with the same survivors.
