Gaussian source in the closed loop
==================================

Run: the reference model's closed-loop generator ``model/closed_loop_tables.py`` with the option
``--gaussian DBFS``, which commit 0dba3f5 adds to the generator of 129c4cc, the first row of
the specification's section Closed-loop behaviour ("one path 0.25 + 0.125j at tap 9,
-12 dBFS") at two and three lanes, on four processes::

   python3 model/closed_loop_tables.py --lanes 2 --row "one path 0.25 + 0.125j at tap 9, -12 dBFS" \
       --seeds 1:16 --gaussian -12 --processes 4                                              4.1 s
   python3 model/closed_loop_tables.py --lanes 3 --row "one path 0.25 + 0.125j at tap 9, -12 dBFS" \
       --seeds 1:16 --gaussian -12 --processes 4                                              4.8 s
   python3 model/closed_loop_tables.py --lanes L --row "one path 0.25 + 0.125j at tap 9, -12 dBFS" \
       --processes 4                                                                4.3 s and 4.6 s

The tables' source is random QPSK on every bin of one 16,384-sample period, repeated. A
received OFDM signal has no such period and no flat spectrum over it, so the option replaces
that source with complex Gaussian noise, I and Q drawn independently for every slot of the run
(58,636 slots, never repeated) and scaled to -12 dBFS complex rms over the run. No sample
reached the 12-bit limits. ``--row`` picks the row of exactly that name, since ``--only``
would also pick its "seeds 19 to 54" twin. The third line runs the row with its own source and
its 18 seeds, and gives the table's figures again (15.9 to 17.9 dB and 14.4 to 16.1 dB).
Without ``--gaussian`` the generator's summary of every row of the specification is the same,
line for line, as at 129c4cc at both lane counts (316 runs each, 68 to 72 s), apart from the
run time.

Figures
-------

From the generator's summary at two lanes::

   one path 0.25 + 0.125j at tap 9, -12 dBFS, seeds 1 to 16 (16 runs)
     mutes 0, change back-offs per run 0 (15), 1 (1), fails at the target gain 1 (in 1 runs), ...
     cancellation 13.2 to 15.9 dB, worst single block 12.0 dB

and at three lanes::

     mutes 0, change back-offs per run 0 (16), fails at the target gain 0 (in 0 runs), ...
     cancellation 12.0 to 13.6 dB, worst single block 11.0 dB

.. list-table:: First row, -12 dBFS, cancellation as the average over the loads of blocks 40 to 44
   :header-rows: 1

   * - Figure
     - 2 lanes, QPSK source (18)
     - 2 lanes, Gaussian (16)
     - 3 lanes, QPSK source (18)
     - 3 lanes, Gaussian (16)
   * - cancellation, range over the seeds
     - 15.9 to 17.9 dB
     - 13.2 to 15.9 dB
     - 14.4 to 16.1 dB
     - 12.0 to 13.6 dB
   * - mean over the seeds
     - 16.86 dB
     - 14.17 dB
     - 15.52 dB
     - 12.63 dB
   * - worst single block
     - 13.9 dB
     - 12.0 dB
     - 12.7 dB
     - 11.0 dB
   * - gain 32 at block
     - 20
     - 20
     - 20
     - 20
   * - mutes, back-offs
     - 0, 0
     - 0, 1 (seed 5, at the gain 32)
     - 0, 0
     - 0, 0
   * - check statistic at the gain 32, against ``MARGIN``
     - 0.03 to 0.20, 0.25
     - 0.03 to 0.28, 0.25
     - 0.04 to 0.28, 0.375
     - 0.04 to 0.31, 0.375

With a Gaussian source the model cancels 2.7 dB less at two lanes and 2.9 dB less at three, on
average over the seeds, than with the tables' source. At two lanes one run in 16 reached a
statistic of 0.28 at the gain 32 and backed off, where no run of the tables' source does. The
specification gives the Gaussian figure beside the first row of each table.

The cause of the difference was not traced in this run.

Not run: other rows, levels and ``AVG_SHIFT`` values with the Gaussian source, the band-limited
source, more than 16 seeds, and the RTL or testbench with this source.
