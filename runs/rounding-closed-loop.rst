Readout rounding in the closed loop
===================================

Run: the reference model's closed-loop generator ``model/closed_loop_tables.py`` at commit
bb40c6c (``model/petunia_model.py`` as at ab921e3, which added the readout rule), every row of
the specification's section Closed-loop behaviour and three new rows of 30 seeds, with the
released readout and with rounding half up, the readout rule proposed as an ECO for release
1.2, at two and three lanes.
Each table is 406 runs (the 316 of the specification and 90 new) on four processes::

   python3 model/closed_loop_tables.py --lanes 2 --readout truncate --rows all --json l2-truncate.json   69 s
   python3 model/closed_loop_tables.py --lanes 2 --readout round    --rows all --json l2-round.json      71 s
   python3 model/closed_loop_tables.py --lanes 3 --readout truncate --rows all --json l3-truncate.json   72 s
   python3 model/closed_loop_tables.py --lanes 3 --readout round    --rows all --json l3-round.json      74 s
   python3 model/closed_loop_tables.py --compare l2-truncate.json l2-round.json \
       l3-truncate.json l3-round.json --table table.rst

(each also with ``--processes 4 --output NAME.txt``). The same four tables at commit b5550c8,
where the runs' code was the same, took 81, 76, 72 and 74 s and gave the same figures to the
last digit, so the runs repeat exactly. Side checks on more seeds, on four processes::

   python3 model/closed_loop_tables.py --lanes L --readout R --only "AVG_SHIFT 3" \
       --only "band-limited source, FLOOR 1" --only "band-limited source, FLOOR 2" --seeds 101:30   10 to 11 s each
   python3 model/closed_loop_tables.py --lanes L --readout R --only "one path, -30 dBFS" --seeds 131:100   12 to 19 s each

The new rows (``--rows low``, or ``--rows all`` with the specification's rows) are "one path,
N dBFS, seeds 101 to 130" at -24, -27 and -30 dBFS: the settings of the rows "one path, N
dBFS" (path 0.25 + 0.125j at tap 9, white source, reset values) on seeds 101 to 130, which no
other row uses (the specification's rows use seeds 1 to 54). ``--rows spec``, the default, runs
the specification's rows alone. With the default rule the generator's summary of those rows is
the same, line for line, as that of the generator at d88f3cd at both lane counts, apart from
one added line per row (``whole run:``, the back-offs and the largest statistic over the whole
run). ``make cases`` passes (16 s; ``tests/cases`` regenerates unchanged), and
``python3 -m model.selftest --lanes 2`` and ``--lanes 3`` pass.

Cause
-----

The released readout truncates, rw(j) = sat16(acc(j) >>> 14), which takes on average half an
LSB off both parts of every lag, the same on each; averaging over blocks does not remove a
bias. Rounding half up, rw(j) = sat16((acc(j) + 2^13) >>> 14), removes it. How large the lags
are at a low level was measured in the model (two seeds per level, two lanes, truncation, a
scratch wrapper around ``correlate``, 25 blocks per run). At -30 dBFS the main lag (tap 9)
reads 0 to 4 LSB in the warm-up blocks at ``GAIN_MIN``, and the other lags 1.2 to 2.1 LSB rms.
Once the gain ramps the main lag rises to a few tens of LSB (up to 39 and 70). At -24 dBFS the
main lag reads 2 to 18 LSB in the warm-up (others 4.5 to 6.9 rms), and at -12 dBFS 36 to 291
(others 73 to 109). So at -30 dBFS the bias (0.7 LSB in magnitude) is as large as the
coupling's own lag while the averaging memory fills, and at -12 dBFS it is 1 to 2% of it. How
the bias then drives the change statistic above ``MUTE_TH`` was not traced further.

Criterion
---------

A row counts as worse with rounding when, over the same seeds, any of these holds (the
comparison mode of the generator applies them and prints each flag):

* more mutes;
* more back-offs in the runs that mute under neither rule (a mute ends a run's decisions, so a
  run that no longer mutes may back off where it would have muted);
* a mean cancellation lower by at least 0.2 dB and by more than two standard errors of the
  seed-paired difference (cancellation in the row's measured blocks, blocks 40 to 44 unless the
  row says otherwise; after a change of path or level, the lowest of each run's last three
  loads);
* where ``MARGIN`` keeps the checks (not the rows with the checks open), the largest check
  statistic settled at the target gain higher by more than 0.02. Settled means from the third
  check in a row at the gain 32 on, so that the first check at a new gain, the last step of the
  ramp, is left out: that check's failures are back-offs and count there. The largest
  statistic over the whole run is given beside it.

Two parts of the criterion were set after a first look at the figures, and these are the
flags of the first forms. Counted over all runs, the back-offs flagged the two-lane -30 dBFS
row of 6 runs (9 to 11), where the two runs that no longer mute back off instead. Taken at
the gain 32 with the first check there, the statistic flagged four rows at three lanes that
the settled form does not: -27 dBFS of 6 and of 30 seeds, -30 dBFS of 30 seeds, and
``FLOOR`` 1 with the ramp (1.51 to 1.54, every run muting under both rules). In the first
three, runs that used to mute or back off during the ramp now reach the gain 32 and back off
on the first check there. Both effects are in the verdict below.

Before and after
----------------

Each cell gives released / rounding over the same seeds. Back-offs are the failing checks that
did not mute, over the whole run; where a run mutes under either rule, the count in the runs
that mute under neither follows in brackets. The cancellation is that of rounding, over the
runs that did not mute; the change is the seed-paired mean difference, rounding less
truncation, with its standard error. The last column is the largest check statistic of any
deciding block, the muting one included, with the largest settled at the gain 32 in brackets,
against ``MARGIN`` 0.25 at two lanes and 0.375 at three and ``MUTE_TH`` 0.75.

.. list-table:: Two lanes, released (truncate) / rounding (round)
   :header-rows: 1
   :widths: 34 8 12 16 12 18

   * - Case (runs)
     - Mutes
     - Back-offs
     - Cancellation, round
     - Change of cancellation
     - Largest statistic (settled at the target gain)
   * - one path 0.25 + 0.125j at tap 9, -12 dBFS (18)
     - 0 / 0
     - 0 / 0
     - 15.9 to 17.9 dB
     - +0.00 dB (+-0.00)
     - 0.25 / 0.25 (0.17 / 0.17)
   * - three paths at taps 2, 9 and 24, -12 dBFS (18)
     - 0 / 0
     - 1 / 1
     - 17.7 to 19.6 dB
     - +0.00 dB (+-0.00)
     - 0.30 / 0.30 (0.17 / 0.17)
   * - one path 0.25 + 0.125j at tap 9, -12 dBFS, seeds 19 to 54 (36)
     - 0 / 0
     - 0 / 0
     - 15.2 to 18.5 dB
     - +0.01 dB (+-0.00)
     - 0.23 / 0.23 (0.16 / 0.16)
   * - three paths at taps 2, 9 and 24, -12 dBFS, seeds 19 to 54 (36)
     - 0 / 0
     - 0 / 0
     - 17.2 to 20.3 dB
     - +0.01 dB (+-0.00)
     - 0.24 / 0.24 (0.17 / 0.17)
   * - one path 0.5 + 0.25j, -12 dBFS (6)
     - 0 / 0
     - 0 / 0
     - 21.2 to 22.9 dB
     - +0.01 dB (+-0.00)
     - 0.24 / 0.24 (0.13 / 0.13)
   * - one path, -6 dBFS (6)
     - 0 / 0
     - 0 / 0
     - 15.4 to 17.1 dB
     - +0.00 dB (+-0.00)
     - 0.20 / 0.20 (0.13 / 0.13)
   * - one path, gap after a normal capture of 560 or 760 slots (12)
     - 0 / 0
     - 0 / 0
     - 14.2 to 16.6 dB
     - +0.00 dB (+-0.00)
     - 0.24 / 0.24 (0.13 / 0.13)
   * - one path, GAIN_MIN 16 and GAIN_STEP 16 (6)
     - 0 / 0
     - 0 / 0
     - 16.3 to 18.6 dB
     - +0.01 dB (+-0.00)
     - 0.16 / 0.16 (0.15 / 0.15)
   * - one path, 75 blocks after the warm-up (6)
     - 0 / 0
     - 0 / 0
     - 16.7 to 18.7 dB
     - +0.01 dB (+-0.00)
     - 0.22 / 0.22 (0.13 / 0.13)
   * - sign of the path turned 30 blocks after the warm-up (6)
     - 0 / 0
     - 0 / 0
     - last loads 11.5 to 12.7 dB
     - -0.01 dB (+-0.00)
     - 0.22 / 0.22 (0.13 / 0.13)
   * - path of 0.5 at tap 20 added 30 blocks after the warm-up (6)
     - 0 / 0
     - 0 / 0
     - last loads 17.5 to 19.1 dB
     - +0.01 dB (+-0.00)
     - 0.22 / 0.22 (0.13 / 0.13)
   * - path moved to tap 12 after 20 blocks, path of 0.75 + 0.75j at tap 4 added 50 blocks later (3)
     - 0 / 0
     - 3 / 3
     - last loads 2.3 to 8.7 dB
     - +0.07 dB (+-0.07)
     - 0.35 / 0.35 (0.15 / 0.15)
   * - path moved to tap 12 after 20 blocks, AVG_SHIFT 7 written with the move, path of 0.75 + 0.75j at tap 4 added 50 blocks later (3)
     - 0 / 0
     - 3 / 3
     - last loads 2.3 to 2.4 dB
     - -0.04 dB (+-0.05)
     - 0.17 / 0.17 (0.11 / 0.11)
   * - one path, -9 dBFS (6)
     - 0 / 0
     - 0 / 0
     - 15.8 to 17.9 dB
     - +0.00 dB (+-0.00)
     - 0.22 / 0.22 (0.13 / 0.13)
   * - one path, -15 dBFS (6)
     - 0 / 0
     - 0 / 0
     - 15.9 to 17.9 dB
     - +0.02 dB (+-0.00)
     - 0.22 / 0.22 (0.13 / 0.13)
   * - one path, -18 dBFS (6)
     - 0 / 0
     - 0 / 0
     - 15.9 to 17.8 dB
     - +0.05 dB (+-0.01)
     - 0.22 / 0.22 (0.13 / 0.13)
   * - one path, -21 dBFS (6)
     - 0 / 0
     - 1 / 1
     - 15.8 to 17.6 dB
     - +0.14 dB (+-0.02)
     - 0.27 / 0.26 (0.12 / 0.13)
   * - one path, -24 dBFS (6)
     - 0 / 0
     - 5 / 4
     - 15.5 to 17.0 dB
     - +0.48 dB (+-0.04)
     - 0.38 / 0.36 (0.14 / 0.14)
   * - one path, -27 dBFS (6)
     - 0 / 0
     - 8 / 5
     - 14.1 to 15.3 dB
     - +1.18 dB (+-0.14)
     - 0.73 / 0.48 (0.13 / 0.14)
   * - one path, -30 dBFS (6)
     - 2 / 0
     - 9 / 11 (8 / 7 in the 4 runs without a mute)
     - 11.3 to 12.2 dB
     - +1.67 dB (+-0.12)
     - 1.02 / 0.49 (0.11 / 0.11)
   * - one path, AVG_SHIFT 2 (6)
     - 4 / 4
     - 10 / 10 (10 / 10 in the 2 runs without a mute)
     - 10.3 to 10.9 dB
     - -0.00 dB (+-0.00)
     - 0.46 / 0.46 (0.16 / 0.16)
   * - one path, AVG_SHIFT 3 (6)
     - 0 / 0
     - 1 / 2
     - 14.0 to 15.1 dB
     - -0.02 dB (+-0.03)
     - 0.31 / 0.31 (0.17 / 0.16)
   * - one path, AVG_SHIFT 5 (2)
     - 0 / 0
     - 0 / 0
     - 16.7 to 17.9 dB
     - +0.01 dB (+-0.01)
     - 0.14 / 0.14 (0.12 / 0.12)
   * - one path, AVG_SHIFT 6 (2)
     - 0 / 0
     - 0 / 0
     - 17.5 to 18.4 dB
     - +0.02 dB (+-0.02)
     - 0.09 / 0.09 (0.08 / 0.08)
   * - one path, AVG_SHIFT 7 (2)
     - 0 / 0
     - 0 / 0
     - 17.6 to 19.6 dB
     - +0.07 dB (+-0.00)
     - 0.06 / 0.06 (0.04 / 0.04)
   * - source raised by 3 dB 30 blocks after the warm-up (2)
     - 0 / 0
     - 0 / 0
     - last loads 15.2 to 15.6 dB
     - -0.01 dB (+-0.00)
     - 0.17 / 0.17 (0.11 / 0.11)
   * - source raised by 6 dB 30 blocks after the warm-up (2)
     - 0 / 0
     - 0 / 0
     - last loads 12.0 to 12.7 dB
     - +0.00 dB (+-0.00)
     - 0.17 / 0.17 (0.11 / 0.11)
   * - source raised by 7 dB 30 blocks after the warm-up (2)
     - 0 / 0
     - 2 / 2
     - last loads 11.1 to 11.9 dB
     - +0.00 dB (+-0.00)
     - 0.17 / 0.17 (0.11 / 0.11)
   * - source raised by 10 dB 30 blocks after the warm-up (2)
     - 0 / 0
     - 2 / 2
     - last loads 8.3 to 8.7 dB
     - +0.00 dB (+-0.00)
     - 0.23 / 0.23 (0.11 / 0.11)
   * - source raised by 20 dB 30 blocks after the warm-up (2)
     - 0 / 0
     - 2 / 2
     - last loads 4.6 to 5.2 dB
     - +0.00 dB (+-0.00)
     - 0.30 / 0.30 (0.11 / 0.11)
   * - band-limited source, -12 dBFS (3)
     - 0 / 0
     - 0 / 0
     - 8.0 to 8.4 dB
     - -0.00 dB (+-0.00)
     - 0.23 / 0.23 (0.12 / 0.12)
   * - band-limited source, -20 dBFS (3)
     - 0 / 0
     - 0 / 0
     - 8.1 to 8.5 dB
     - +0.00 dB (+-0.00)
     - 0.23 / 0.23 (0.13 / 0.13)
   * - band-limited source, FLOOR 1 (3)
     - 2 / 3
     - 2 / 1 (0 / 0 in the 0 runs without a mute)
     - -
     - -
     - 1.44 / 1.44 (0.09 / -)
   * - band-limited source, FLOOR 2 (3)
     - 3 / 3
     - 0 / 0 (0 / 0 in the 0 runs without a mute)
     - -
     - -
     - 1.65 / 1.65 (- / -)
   * - band-limited source, FLOOR 4 (6)
     - 6 / 6
     - 10 / 12 (0 / 0 in the 0 runs without a mute)
     - -
     - -
     - 2.14 / 2.16 (- / -)
   * - band-limited source, gain fixed at 32, FLOOR 0 (6)
     - 0 / 0
     - 0 / 0
     - 9.1 to 10.1 dB
     - -0.00 dB (+-0.00)
     - 0.05 / 0.05 (0.05 / 0.05)
   * - band-limited source, gain fixed at 32, FLOOR 1 (6)
     - 0 / 0
     - 0 / 0
     - 6.2 to 7.5 dB
     - -0.00 dB (+-0.00)
     - 0.06 / 0.06 (0.05 / 0.05)
   * - band-limited source, gain fixed at 32, FLOOR 2 (6)
     - 0 / 0
     - 0 / 0
     - 4.2 to 5.3 dB
     - -0.01 dB (+-0.00)
     - 0.06 / 0.06 (0.06 / 0.06)
   * - band-limited source, gain fixed at 32, FLOOR 4 (6)
     - 6 / 6
     - 0 / 0 (0 / 0 in the 0 runs without a mute)
     - -
     - -
     - 1.35 / 1.35 (0.95 / 0.96)
   * - band-limited source, gain fixed at 32, AVG_SHIFT 2, checks open, FLOOR 0 (12)
     - 0 / 0
     - 0 / 0
     - 6.9 to 7.5 dB
     - -0.00 dB (+-0.00)
     - 0.26 / 0.26 (0.26 / 0.26)
   * - band-limited source, gain fixed at 32, AVG_SHIFT 2, checks open, FLOOR 1 (12)
     - 0 / 0
     - 0 / 0
     - 4.5 to 5.3 dB
     - -0.00 dB (+-0.00)
     - 0.33 / 0.33 (0.33 / 0.33)
   * - band-limited source, gain fixed at 32, AVG_SHIFT 2, checks open, FLOOR 4 (12)
     - 12 / 12
     - 4 / 4 (0 / 0 in the 0 runs without a mute)
     - -10.3 to -6.7 dB
     - -0.87 dB (+-0.87)
     - 2.47 / 2.77 (2.47 / 2.77)
   * - carrier holding 10% of the output power (3)
     - 0 / 0
     - 3 / 3
     - 1.1 to 1.7 dB
     - +0.00 dB (+-0.00)
     - 0.35 / 0.35 (0.20 / 0.20)
   * - carrier holding 25% of the output power (3)
     - 0 / 0
     - 10 / 10
     - -3.3 to -3.1 dB
     - -0.00 dB (+-0.00)
     - 0.60 / 0.60 (0.10 / 0.10)
   * - one path, -24 dBFS, seeds 101 to 130 (30)
     - 0 / 0
     - 27 / 8
     - 14.5 to 17.7 dB
     - +0.69 dB (+-0.06)
     - 0.50 / 0.36 (0.16 / 0.18)
   * - one path, -27 dBFS, seeds 101 to 130 (30)
     - 3 / 0
     - 38 / 35 (38 / 31 in the 27 runs without a mute)
     - 13.1 to 15.9 dB
     - +1.28 dB (+-0.07)
     - 0.87 / 0.50 (0.16 / 0.14)
   * - one path, -30 dBFS, seeds 101 to 130 (30)
     - 11 / 1
     - 48 / 47 (43 / 31 in the 19 runs without a mute)
     - 10.6 to 13.0 dB
     - +2.15 dB (+-0.08)
     - 1.52 / 0.79 (0.14 / 0.14)

.. list-table:: Three lanes, released (truncate) / rounding (round)
   :header-rows: 1
   :widths: 34 8 12 16 12 18

   * - Case (runs)
     - Mutes
     - Back-offs
     - Cancellation, round
     - Change of cancellation
     - Largest statistic (settled at the target gain)
   * - one path 0.25 + 0.125j at tap 9, -12 dBFS (18)
     - 0 / 0
     - 0 / 0
     - 14.4 to 16.1 dB
     - +0.00 dB (+-0.00)
     - 0.31 / 0.31 (0.27 / 0.27)
   * - three paths at taps 2, 9 and 24, -12 dBFS (18)
     - 0 / 0
     - 0 / 0
     - 16.3 to 18.1 dB
     - +0.00 dB (+-0.00)
     - 0.36 / 0.36 (0.22 / 0.22)
   * - one path 0.25 + 0.125j at tap 9, -12 dBFS, seeds 19 to 54 (36)
     - 0 / 0
     - 0 / 0
     - 14.0 to 16.8 dB
     - +0.00 dB (+-0.00)
     - 0.31 / 0.31 (0.23 / 0.23)
   * - three paths at taps 2, 9 and 24, -12 dBFS, seeds 19 to 54 (36)
     - 0 / 0
     - 0 / 0
     - 16.1 to 18.7 dB
     - +0.01 dB (+-0.00)
     - 0.37 / 0.37 (0.22 / 0.22)
   * - one path 0.5 + 0.25j, -12 dBFS (6)
     - 0 / 0
     - 0 / 0
     - 19.5 to 21.0 dB
     - +0.01 dB (+-0.00)
     - 0.33 / 0.33 (0.21 / 0.21)
   * - one path, -6 dBFS (6)
     - 0 / 0
     - 0 / 0
     - 14.2 to 15.6 dB
     - -0.00 dB (+-0.00)
     - 0.27 / 0.27 (0.20 / 0.20)
   * - one path, gap after a normal capture of 560 or 760 slots (12)
     - 0 / 0
     - 0 / 0
     - 12.4 to 15.0 dB
     - +0.00 dB (+-0.00)
     - 0.33 / 0.33 (0.18 / 0.18)
   * - one path, GAIN_MIN 16 and GAIN_STEP 16 (6)
     - 0 / 0
     - 0 / 0
     - 15.1 to 17.0 dB
     - +0.00 dB (+-0.00)
     - 0.21 / 0.21 (0.19 / 0.19)
   * - one path, 75 blocks after the warm-up (6)
     - 0 / 0
     - 0 / 0
     - 15.6 to 17.7 dB
     - +0.01 dB (+-0.00)
     - 0.28 / 0.28 (0.20 / 0.20)
   * - sign of the path turned 30 blocks after the warm-up (6)
     - 0 / 0
     - 0 / 0
     - last loads 11.2 to 12.3 dB
     - -0.01 dB (+-0.00)
     - 0.28 / 0.28 (0.20 / 0.20)
   * - path of 0.5 at tap 20 added 30 blocks after the warm-up (6)
     - 0 / 0
     - 0 / 0
     - last loads 16.4 to 17.6 dB
     - +0.00 dB (+-0.00)
     - 0.28 / 0.28 (0.20 / 0.20)
   * - path moved to tap 12 after 20 blocks, path of 0.75 + 0.75j at tap 4 added 50 blocks later (3)
     - 0 / 0
     - 3 / 3
     - last loads 2.2 to 8.2 dB
     - +0.00 dB (+-0.00)
     - 0.35 / 0.35 (0.20 / 0.20)
   * - path moved to tap 12 after 20 blocks, AVG_SHIFT 7 written with the move, path of 0.75 + 0.75j at tap 4 added 50 blocks later (3)
     - 0 / 0
     - 3 / 3
     - last loads 2.0 to 2.3 dB
     - -0.07 dB (+-0.04)
     - 0.22 / 0.22 (0.18 / 0.18)
   * - one path, -9 dBFS (6)
     - 0 / 0
     - 0 / 0
     - 14.4 to 16.2 dB
     - +0.00 dB (+-0.00)
     - 0.28 / 0.28 (0.20 / 0.20)
   * - one path, -15 dBFS (6)
     - 0 / 0
     - 0 / 0
     - 14.4 to 16.1 dB
     - +0.01 dB (+-0.01)
     - 0.28 / 0.28 (0.20 / 0.20)
   * - one path, -18 dBFS (6)
     - 0 / 0
     - 0 / 0
     - 14.4 to 16.1 dB
     - +0.03 dB (+-0.01)
     - 0.28 / 0.28 (0.20 / 0.20)
   * - one path, -21 dBFS (6)
     - 0 / 0
     - 0 / 0
     - 14.3 to 16.0 dB
     - +0.11 dB (+-0.02)
     - 0.29 / 0.28 (0.20 / 0.20)
   * - one path, -24 dBFS (6)
     - 0 / 0
     - 1 / 0
     - 14.1 to 15.6 dB
     - +0.42 dB (+-0.11)
     - 0.48 / 0.37 (0.18 / 0.20)
   * - one path, -27 dBFS (6)
     - 0 / 0
     - 7 / 3
     - 12.9 to 14.5 dB
     - +1.15 dB (+-0.06)
     - 0.64 / 0.56 (0.18 / 0.18)
   * - one path, -30 dBFS (6)
     - 1 / 0
     - 7 / 7 (7 / 6 in the 5 runs without a mute)
     - 10.8 to 12.1 dB
     - +1.59 dB (+-0.11)
     - 1.03 / 0.63 (0.16 / 0.20)
   * - one path, AVG_SHIFT 2 (6)
     - 2 / 2
     - 11 / 11 (11 / 11 in the 4 runs without a mute)
     - 8.8 to 9.4 dB
     - -0.00 dB (+-0.00)
     - 0.62 / 0.62 (0.27 / 0.27)
   * - one path, AVG_SHIFT 3 (6)
     - 0 / 0
     - 0 / 0
     - 12.6 to 13.4 dB
     - +0.00 dB (+-0.00)
     - 0.37 / 0.37 (0.23 / 0.22)
   * - one path, AVG_SHIFT 5 (2)
     - 0 / 0
     - 0 / 0
     - 16.2 to 17.2 dB
     - +0.02 dB (+-0.00)
     - 0.17 / 0.17 (0.15 / 0.15)
   * - one path, AVG_SHIFT 6 (2)
     - 0 / 0
     - 0 / 0
     - 16.9 to 17.4 dB
     - +0.02 dB (+-0.02)
     - 0.13 / 0.13 (0.11 / 0.11)
   * - one path, AVG_SHIFT 7 (2)
     - 0 / 0
     - 0 / 0
     - 16.9 to 18.8 dB
     - +0.08 dB (+-0.00)
     - 0.08 / 0.08 (0.06 / 0.06)
   * - source raised by 3 dB 30 blocks after the warm-up (2)
     - 0 / 0
     - 0 / 0
     - last loads 13.5 to 14.2 dB
     - -0.00 dB (+-0.00)
     - 0.22 / 0.22 (0.18 / 0.18)
   * - source raised by 6 dB 30 blocks after the warm-up (2)
     - 0 / 0
     - 0 / 0
     - last loads 10.8 to 10.9 dB
     - -0.00 dB (+-0.00)
     - 0.22 / 0.22 (0.18 / 0.18)
   * - source raised by 7 dB 30 blocks after the warm-up (2)
     - 0 / 0
     - 2 / 2
     - last loads 10.0 to 10.1 dB
     - -0.00 dB (+-0.00)
     - 0.22 / 0.22 (0.18 / 0.18)
   * - source raised by 10 dB 30 blocks after the warm-up (2)
     - 0 / 0
     - 2 / 2
     - last loads 7.3 to 7.7 dB
     - -0.00 dB (+-0.00)
     - 0.28 / 0.28 (0.18 / 0.18)
   * - source raised by 20 dB 30 blocks after the warm-up (2)
     - 0 / 0
     - 2 / 2
     - last loads 4.2 to 4.9 dB
     - -0.00 dB (+-0.00)
     - 0.35 / 0.35 (0.18 / 0.18)
   * - band-limited source, -12 dBFS (3)
     - 0 / 0
     - 0 / 0
     - 7.8 to 8.3 dB
     - -0.00 dB (+-0.00)
     - 0.27 / 0.27 (0.19 / 0.19)
   * - band-limited source, -20 dBFS (3)
     - 0 / 0
     - 0 / 0
     - 7.9 to 8.4 dB
     - -0.01 dB (+-0.01)
     - 0.27 / 0.27 (0.19 / 0.19)
   * - band-limited source, FLOOR 1 (3)
     - 3 / 3
     - 0 / 0 (0 / 0 in the 0 runs without a mute)
     - -
     - -
     - 1.51 / 1.54 (- / -)
   * - band-limited source, FLOOR 2 (3)
     - 2 / 3
     - 4 / 1 (0 / 0 in the 0 runs without a mute)
     - -
     - -
     - 1.53 / 1.53 (1.23 / 1.23)
   * - band-limited source, FLOOR 4 (6)
     - 6 / 6
     - 7 / 9 (0 / 0 in the 0 runs without a mute)
     - -
     - -
     - 2.65 / 2.49 (- / 1.48)
   * - band-limited source, gain fixed at 32, FLOOR 0 (6)
     - 0 / 0
     - 0 / 0
     - 8.8 to 9.9 dB
     - -0.00 dB (+-0.00)
     - 0.06 / 0.06 (0.06 / 0.06)
   * - band-limited source, gain fixed at 32, FLOOR 1 (6)
     - 0 / 0
     - 0 / 0
     - 6.0 to 7.3 dB
     - -0.00 dB (+-0.00)
     - 0.07 / 0.07 (0.07 / 0.07)
   * - band-limited source, gain fixed at 32, FLOOR 2 (6)
     - 2 / 2
     - 0 / 0 (0 / 0 in the 4 runs without a mute)
     - 4.4 to 5.4 dB
     - +0.02 dB (+-0.02)
     - 1.06 / 1.05 (1.06 / 1.05)
   * - band-limited source, gain fixed at 32, FLOOR 4 (6)
     - 5 / 5
     - 0 / 0 (0 / 0 in the 1 runs without a mute)
     - -3.8 to 2.1 dB
     - +2.71 dB (+-2.64)
     - 1.89 / 1.95 (1.89 / 1.95)
   * - band-limited source, gain fixed at 32, AVG_SHIFT 2, checks open, FLOOR 0 (12)
     - 0 / 0
     - 0 / 0
     - 6.1 to 6.6 dB
     - -0.00 dB (+-0.00)
     - 0.35 / 0.35 (0.35 / 0.35)
   * - band-limited source, gain fixed at 32, AVG_SHIFT 2, checks open, FLOOR 1 (12)
     - 0 / 0
     - 0 / 0
     - 3.9 to 4.6 dB
     - -0.00 dB (+-0.00)
     - 0.38 / 0.38 (0.38 / 0.38)
   * - band-limited source, gain fixed at 32, AVG_SHIFT 2, checks open, FLOOR 4 (12)
     - 11 / 9
     - 4 / 3 (1 / 1 in the 1 runs without a mute)
     - -10.6 to -1.2 dB
     - +1.17 dB (+-1.05)
     - 2.83 / 2.72 (2.83 / 2.72)
   * - carrier holding 10% of the output power (3)
     - 0 / 0
     - 4 / 4
     - 0.8 to 1.7 dB
     - +0.00 dB (+-0.00)
     - 0.51 / 0.51 (0.18 / 0.18)
   * - carrier holding 25% of the output power (3)
     - 1 / 1
     - 4 / 4 (4 / 4 in the 2 runs without a mute)
     - -3.3 to -3.1 dB
     - +0.00 dB (+-0.00)
     - 1.07 / 1.07 (0.16 / 0.16)
   * - one path, -24 dBFS, seeds 101 to 130 (30)
     - 0 / 0
     - 16 / 2
     - 14.2 to 16.5 dB
     - +0.58 dB (+-0.04)
     - 0.61 / 0.42 (0.25 / 0.24)
   * - one path, -27 dBFS, seeds 101 to 130 (30)
     - 5 / 0
     - 25 / 20 (25 / 17 in the 25 runs without a mute)
     - 12.6 to 15.2 dB
     - +1.17 dB (+-0.05)
     - 1.09 / 0.61 (0.27 / 0.27)
   * - one path, -30 dBFS, seeds 101 to 130 (30)
     - 16 / 0
     - 24 / 34 (23 / 16 in the 14 runs without a mute)
     - 10.6 to 12.4 dB
     - +1.97 dB (+-0.11)
     - 1.28 / 0.69 (0.21 / 0.19)

Verdict
-------

Rounding does not remove the mutes at -30 dBFS; it removes most of them. In the
specification's six seeds it removes them at both lane counts (2 to 0 at two lanes, 1 to 0 at
three). On the 30 new seeds it leaves 1 of 11 at two lanes (seed 116, at the gain 24, statistic
0.79 against ``MUTE_TH`` 0.75) and none of 16 at three. On 100 further seeds (131 to 230) it
leaves 2 of 28 at two lanes and 4 of 56 at three. Over the 130 new seeds that is 39 mutes to 3
at two lanes and 72 to 4 at three. Four of the seven runs that still mute did not mute with
truncation (seeds 155 and 163 at two lanes, 156 and 211 at three). With rounding the ramp
passes the gains 16 and 20 more often without backing off, and all seven remaining mutes come
later, at the gains 24 to 32 in blocks 19 to 22 (seed 156 at three lanes mutes on its first
check at the gain 32). With truncation the mutes came mostly at the gain 20 in block 18. At
-27 dBFS every mute goes, 3 to 0 and 5 to 0 on the 30 new seeds.

By the criterion, rounding makes six rows of the two tables worse, three at each lane count:

* two lanes, ``AVG_SHIFT`` 3 (6 runs): back-offs 1 to 2. Seed 1 backs off once at the gain 24
  and reaches 32 at block 15, not 12, with the same cancellation. On seeds 101 to 130 the row
  gives 26 back-offs under both rules, in the same 23 runs.
* two lanes, band-limited source at ``FLOOR`` 1 (3 runs): mutes 2 to 3. The run that now mutes
  had already backed off at the gains 28 and 32 with truncation. On seeds 101 to 130 the mutes
  go from 28 to 26.
* three lanes, band-limited source at ``FLOOR`` 2 (3 runs): mutes 2 to 3. The run that now
  mutes had failed three checks at the gain 32 and cancelled 0.3 dB with truncation. On seeds
  101 to 130 there are 30 mutes under both rules.
* three lanes, band-limited source, gain fixed at 32, ``FLOOR`` 4 (6 runs): settled statistic
  from 1.89 to 1.95, above ``MUTE_TH`` under both rules, with 5 of 6 runs muting under both.
* two lanes, -24 dBFS, seeds 101 to 130: settled statistic from 0.16 to 0.18 against 0.25
  (seed-paired mean +0.007, standard error 0.003). Back-offs fall from 27 to 8 and the
  cancellation rises by 0.69 dB.
* three lanes, -30 dBFS (6 runs): settled statistic from 0.16 to 0.20 against 0.375, from
  seed 5. On seeds 101 to 130 it falls from 0.21 to 0.17.

The first three do not hold on 30 further seeds, so they are taken as seed noise in rows of 3
and 6 runs. The fourth is a row where the loop is already unstable under both rules. The last
two, a higher settled statistic at the lowest levels, are small, but the effect holds on the 100
further seeds at -30 dBFS. There the statistic settled at the gain 32 reaches 0.22 against 0.25
at two lanes (0.16 with truncation) and 0.33 against 0.375 at three (0.18), both times in seed
189, which mutes under neither rule. At -12 dBFS the settled statistic reaches 0.17 at two lanes
and 0.27 at three. No settled check fails under either rule. More runs fail the first check at
the gain 32, the ramp's last step (5 to 12 of 100 at two lanes, 4 to 12 at three), but back-offs
in the runs that mute under neither rule fall (145 to 114, 60 to 45).

So rounding does not leave every row better. It takes about 92% of the -30 dBFS mutes away at
two lanes and 94% at three, and it raises the cancellation from -24 dBFS down. In exchange,
at -30 dBFS the runs that it lets climb further can end with a settled statistic nearer the
margin than at -12 dBFS, and the first check at the gain 32 fails in more runs.

Elsewhere there is no change beyond seed noise. From -6 to -21 dBFS, with one, three or the
strong path, after a change of path or level, with the band-limited source at ``FLOOR`` 0 and
with a carrier, mutes and back-offs stay the same, and the cancellation changes by -0.07 to
+0.14 dB (the rise at -21 dBFS). In the band-limited rows at ``FLOOR`` 4, nearly every run
mutes under both rules, and the one or two runs left differ by up to 2.7 dB either way,
within their standard error. Below -21 dBFS the cancellation rises with rounding, more as the
level falls: +0.42 to +0.69 dB at -24 dBFS, +1.15 to +1.28 dB at -27 and +1.59 to +2.15 dB
at -30. The largest statistic over the whole run falls at -24 to -30 dBFS (at -30 dBFS on
seeds 101 to 130 from 1.52 to 0.79 at two lanes and from 1.28 to 0.69 at three).

Outcome
-------

The ECO was to go ahead only if rounding removed the mutes at -30 dBFS and made no row worse.
At two lanes one mute is left in the 30 new seeds, and at both lane counts the statistic
settled at the gain 32 rises at the lowest levels, so neither condition holds. No ECO was made:
both chips keep the truncating readout of release 1.1, and the mutes at -30 dBFS stay listed as
a weakness in the README and the specification.

Side checks
-----------

The flagged rows on seeds 101 to 130, released / rounding, in the cell format above:

.. list-table:: Two lanes
   :header-rows: 1
   :widths: 34 8 12 16 12 18

   * - Case (runs)
     - Mutes
     - Back-offs
     - Cancellation, round
     - Change of cancellation
     - Largest statistic (settled at the target gain)
   * - one path, AVG_SHIFT 3, seeds 101 to 130 (30)
     - 0 / 0
     - 26 / 26
     - 13.3 to 15.9 dB
     - +0.00 dB (+-0.00)
     - 0.32 / 0.32 (0.18 / 0.18)
   * - band-limited source, FLOOR 1, seeds 101 to 130 (30)
     - 28 / 26
     - 9 / 10 (2 / 2 in the 2 runs without a mute)
     - 4.7 to 5.0 dB
     - +0.01 dB (+-0.00)
     - 1.43 / 1.43 (0.13 / 0.13)
   * - band-limited source, FLOOR 2, seeds 101 to 130 (30)
     - 29 / 29
     - 7 / 6 (0 / 0 in the 0 runs without a mute)
     - 2.1 dB
     - -
     - 1.75 / 1.75 (0.99 / 0.25)

.. list-table:: Three lanes
   :header-rows: 1
   :widths: 34 8 12 16 12 18

   * - Case (runs)
     - Mutes
     - Back-offs
     - Cancellation, round
     - Change of cancellation
     - Largest statistic (settled at the target gain)
   * - one path, AVG_SHIFT 3, seeds 101 to 130 (30)
     - 0 / 0
     - 11 / 11
     - 12.2 to 14.4 dB
     - +0.00 dB (+-0.00)
     - 0.46 / 0.46 (0.22 / 0.22)
   * - band-limited source, FLOOR 1, seeds 101 to 130 (30)
     - 26 / 25
     - 3 / 4 (3 / 3 in the 4 runs without a mute)
     - 4.5 to 5.6 dB
     - +0.02 dB (+-0.01)
     - 1.56 / 1.54 (0.21 / 0.22)
   * - band-limited source, FLOOR 2, seeds 101 to 130 (30)
     - 30 / 30
     - 5 / 1 (0 / 0 in the 0 runs without a mute)
     - -
     - -
     - 1.72 / 1.70 (1.47 / 1.47)


One path at -30 dBFS on seeds 131 to 230:

.. list-table:: Two lanes
   :header-rows: 1
   :widths: 34 8 12 16 12 18

   * - Case (runs)
     - Mutes
     - Back-offs
     - Cancellation, round
     - Change of cancellation
     - Largest statistic (settled at the target gain)
   * - one path, -30 dBFS, seeds 131 to 230 (100)
     - 28 / 2
     - 151 / 155 (145 / 114 in the 70 runs without a mute)
     - 10.2 to 13.7 dB
     - +2.01 dB (+-0.04)
     - 1.60 / 0.90 (0.16 / 0.22)

.. list-table:: Three lanes
   :header-rows: 1
   :widths: 34 8 12 16 12 18

   * - Case (runs)
     - Mutes
     - Back-offs
     - Cancellation, round
     - Change of cancellation
     - Largest statistic (settled at the target gain)
   * - one path, -30 dBFS, seeds 131 to 230 (100)
     - 56 / 4
     - 68 / 105 (60 / 45 in the 42 runs without a mute)
     - 10.1 to 12.7 dB
     - +1.89 dB (+-0.06)
     - 1.57 / 1.17 (0.18 / 0.33)

Failed or not checked
---------------------

* Nothing failed to run.
* Only the model was run. No RTL with the rounding was simulated against the model's rule, and
  the testbench has no case for it, because no ECO was made.
* The path from the bias to a change statistic above ``MUTE_TH`` was not traced beyond the
  size of the lags.
* Four lanes were not run. Most rows of the specification still have 2 to 6 seeds. Only the
  rows that the criterion flagged for mutes or back-offs, and -30 dBFS, were run on more seeds.
* In the rows with a change of path or level, the generator's cancellation over blocks 40 to
  44 includes the load after block 44, whose window already sees the change (for the turned
  sign, -0.4 to 0.0 dB). This is older than this run and the specification does not quote the
  figure. The comparison uses the last three loads instead.
* The README said that rounding would remove the -30 dBFS mutes. The runs above show that it
  removes most of them, not all, and the README now says so.
