Estimator at three lanes
========================

Run: the reference model's closed-loop generator at commit d88f3cd, every row of the
specification's section Closed-loop behaviour, 316 runs for each lane count and setting on
four processes::

   python3 model/closed_loop_tables.py --lanes 2                                        83 s
   python3 model/closed_loop_tables.py --lanes 3                                       107 s
   python3 model/closed_loop_tables.py --lanes 3 --set margin=0x2000                   110 s
   python3 model/closed_loop_tables.py --lanes 3 --set margin=0x2800                    85 s
   python3 model/closed_loop_tables.py --lanes 3 --set margin=0x2000 --set avg_shift=5 116 s

Cause
-----

Each bin of the change that the loop-gain monitor checks sums the estimation noise of every
lag, so 39 lags raise it by about the square root of 39/26. At two lanes the statistic at
the gain 32 already came within 4% of ``MARGIN`` 0x2000 (0.24 against 0.25). At three lanes
with the same reset values the check failed at the gain 32 in 22 of the 108 runs at -12 dBFS
with one or three paths, so the chip backed off in normal tracking from reset. The generator
gave for the first row at three lanes with ``MARGIN`` 0x2000::

   one path 0.25 + 0.125j at tap 9, -12 dBFS (18 runs)
     mutes 0, change back-offs per run 0 (12), 1 (5), 2 (1), fails at the target gain 3 (in 3 runs)
     back-offs at the gains 20 (2), 28 (2), 32 (3), gain at target at block 20 (15), 23 (2), 26 (1)
     check statistic at the first two gains 0.03 to 0.11, in the ramp at most 0.31, at the target gain 0.04 to 0.28

Fix
---

The model's reset of ``MARGIN`` now follows the lane count (``reset_registers`` in
``model/petunia_model.py``): 0x2000 at two lanes as released, 0x3000 (a loop gain of 0.375)
at three. ``AVG_SHIFT`` stays 4 at both. With 0x3000 none of the 108 runs at -12 dBFS backed
off at all, no run from -6 to -21 dBFS failed a check, and the statistic reached 0.36 at the
gain 32 against 0.375, the same share of the margin as at two lanes. The same row then
reads::

   one path 0.25 + 0.125j at tap 9, -12 dBFS (18 runs)
     mutes 0, change back-offs per run 0 (18), fails at the target gain 0 (in 0 runs)
     back-offs at the gains -, gain at target at block 20 (18), with check 6 (18)

``AVG_SHIFT`` 5 was the other choice. It still failed at the gain 32 in 4 of the 108 runs and
doubled the warm-up. It also slowed the tracking of a changed coupling (10 dB again 23 to 26
blocks after an added path, against 15 to 17), and it muted in 5 of 6 runs at -30 dBFS.
``MARGIN`` 0x2800 still failed at the gain 32 in 2 of the 18 runs with three paths. The RTL
keeps its reset of 0x2000 at every lane count until its register file follows the model.

.. list-table:: Three lanes against two, -12 dBFS unless stated
   :header-rows: 1

   * - Figure
     - 2 lanes, ``MARGIN`` 0x2000
     - 3 lanes, 0x2000
     - 3 lanes, 0x3000
     - 3 lanes, 0x2000 and ``AVG_SHIFT`` 5
   * - runs failing at the gain 32, one or three paths (108)
     - 0
     - 22
     - 0
     - 4
   * - runs backing off at all, one or three paths (108)
     - 1
     - 49
     - 0
     - 6
   * - largest statistic at the gain 32 (ramp)
     - 0.24 (0.30)
     - 0.36 (0.37)
     - 0.36 (0.37)
     - 0.26 (0.26)
   * - cancellation, one path, blocks 40 to 44 (18)
     - 15.9 to 17.9 dB
     - 14.3 to 16.1 dB
     - 14.4 to 16.1 dB
     - 15.2 to 18.3 dB in blocks 56 to 60
   * - first load, gain 32 reached
     - 1.8 ms, block 20 (23 in 1 run)
     - 1.8 ms, block 20 to 26
     - 1.8 ms, block 20
     - 3.6 ms, block 36 to 39
   * - 10 dB again after the path's sign is turned (6)
     - block 28 to 31
     - block 28 to 31
     - block 28 to 31
     - not within 35 blocks
   * - -6 to -21 dBFS, runs with a failing check (30)
     - 1
     - 13
     - 0
     - 0
   * - -30 dBFS, mutes (6)
     - 2
     - 1
     - 1
     - 5
   * - large step, first check after it (3)
     - change and power fail
     - change and power fail
     - power fails
     - power fails, change in 1

At three lanes the change check alone no longer fails on the path of 0.75 + 0.75j that makes
the loop unstable (statistic 0.33 to 0.35 against 0.375). The output power check fails on it
in every run, in the same block, so the gain backs off as at two lanes. The tap update and
the block timing do not depend on ``MARGIN``.

The testbench cases for 39 taps are generated into ``tests/cases/lanes3``
(``model/gen_cases.py --lanes 3``), and ``make cases`` runs the self-checks and the generator
at both lane counts. The review cases run at three lanes with ``--lanes 3``, case 19 with its
paths at taps 37 and 38. Cases 16 to 19 pass there, and case 20 (a strong carrier) fails at
both lane counts, as before.

Not run: the RTL and the testbench at three lanes with the new reset, the generator at four
lanes, and any source other than the white multicarrier, the band-limited source and the
carrier of the tables. The -30 dBFS mutes are in the ramp at the gain 20 at both lane counts,
and their cause was not traced in this run.
