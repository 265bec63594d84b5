Estimator in the closed loop
============================

Run: the reference model's closed loop at sample level (``model/petunia_model.py``,
``Chip`` and ``run_closed_loop``), before the estimator RTL was written. Source: white
multicarrier at -12 dBFS rms, one coupling path of 0.25 + 0.125j, ``DELAY`` 6. The figures
below marked "39 taps" were taken before ``N_LANES`` was set; the last one is the
repository's self-check at ``N_LANES`` = 2.

Cause
-----

The output stage makes d(n) = g (x(n) - e(n)), so x(n) = d(n) / g + e(n) holds whatever the
coupling is. Dividing the cross-spectrum of x and the delayed output by the output's
auto-spectrum therefore returns the loaded taps plus a term at lag -D, and the estimator
never sees the coupling. In the model, the plan's estimator returned the loaded taps to
within -40 dB in every block, and with the gain ramp its taps drifted to minus the coupling.

Fix and what followed
---------------------

The lanes now correlate the input with the output over the taps' own lags, so the lag -D
term is never formed. Three further faults showed in the same model runs and were fixed in
the specification before the RTL:

* Dividing the smooth windowed cross-spectrum bin by bin by a single periodogram blew up
  in the periodogram's dips, and the first check muted the chip. The divisor is now the mean
  auto-spectrum over the bins above the floor.
* A single block at minimum gain estimates the coupling with an error of about 16 times
  its power, so loading it made the coupling 3 to 7 dB worse. Warm-up blocks now average
  without a check decision or a tap load, and the averaging memory grows from one block to
  2^AVG_SHIFT.
* With ``AVG_SHIFT`` 2 the gain ramp muted in 24 of 24 runs (39 taps), with 4 in none of 18.
  ``AVG_SHIFT`` now resets to 4.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - Plan's estimator, fixed gain (39 taps)
     - estimate equals the loaded taps, 0.7 dB cancellation
   * - Correlator, per-bin divisor, reset values (39 taps)
     - first check fails at minimum gain, chip mutes
   * - Correlator, mean divisor, warm-up, ``AVG_SHIFT`` 4 (39 taps, 18 seeds)
     - never mutes, gain at target by block 20 to 26, 15.0 to 17.1 dB
   * - Same, ``N_LANES`` = 2 (``python3 -m model.selftest``)
     - 15 warm-up blocks, gain 12 to 32 without a fail, ``TAP_PEAK`` 9/97, 15.5 dB at block 33

Not checked: a source quieter than about -21 dBFS at ``GAIN_MIN`` with ``FLOOR`` 2 (the
model muted at -24 dBFS), and a step in the coupling, which the check sees only through the
average.
