Release 1.1
===========

Release 1.1 adds ``petunia3``, the three-lane derivative, beside ``petunia``, both from the RTL
of commit a83375b. ``petunia``'s identity value and its flow settings changed in this release,
so it was signed off again from an empty build folder.

Final runs
----------

Both ran from an empty build folder at commit a83375b, one after the other: two sign-offs at
once had run out of memory (the machine has 47 GB), which stopped an earlier ``petunia3`` run
after its ``rtl`` check.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Verdict
     - Own checks and views
     - Record
   * - ``petunia``
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS``, 30 passed; frozen, rebuilt, levels and record not applicable
     - all passed
     - ``runs/power.rst``, ``runs/clock-trees.rst``, ``runs/final-netlist-sims.rst``, each in
       its section Release 1.1
   * - ``petunia3``
     - ``make signoff LEVEL=petunia3 SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS``, 30 passed; frozen, rebuilt, levels and record not applicable
     - all passed
     - ``runs/petunia3-signoff.rst``, ``runs/petunia3-power.rst``

The record ``runs/signoff.csv`` holds both levels' main figures from these runs. An earlier
pair of runs at commit b36ba80 failed only the ``faults`` check at ``petunia``: the four-state
run and the standby run still expected the release 1.0 identity 0x5049 on a clean copy, and
commit a83375b made both take the level's lane count::

    error miso_without_reset: the command fails without the fault: ERROR 6003.0 ns: ID reads 0x5042, expected 0x5049
    error lanes_clocked_in_standby: the command fails without the fault: ERROR 5166.0 ns: ID 0x5042

@RELEASE_RUNS@
