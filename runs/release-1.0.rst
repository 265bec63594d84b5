Release 1.0
===========

Release 1.0 is the layout of the final run at commit 0f46863 (``runs/closure.rst``), whose
figures the README quotes and ``runs/signoff.csv`` records (commit 6a08910). The commits after
0f46863 change only the record, documents and the figure comparison script, none of which is an
input of the layout. Three runs stand behind the release, all at commit 6a08910:

.. list-table::
   :header-rows: 1

   * - Run
     - What it ran
     - Result
   * - Repeat
     - ``make signoff`` from an empty build folder in the working checkout
     - ``SIGNOFF PASS``, 31 passed (``record`` included, 20 of 20 figures within 2% of
       ``runs/signoff.csv``); not applicable: frozen, rebuilt, levels. Every own check and
       ``VIEWS PASS``
   * - Release
     - ``signoff run signoff/petunia.toml --release --out build/signoff/release`` on the repeat's
       layout
     - ``SIGNOFF PASS``, 31 passed; not applicable: frozen, rebuilt, levels. Nothing was
       open: ``signoff/pending`` is empty
   * - Fresh clone
     - ``git clone``, an empty build folder, ``make signoff``
     - ``SIGNOFF PASS``, 30 passed; not applicable: lock, frozen, rebuilt, levels. Every own
       check and ``VIEWS PASS``

The fresh clone has no locked limits beside it, so its ``lock`` check had nothing to compare
and was not applicable; the repeat and the release run, in the working checkout, passed
``lock``. The clone's ``record`` check passed: its main figures lie within 2% of
``runs/signoff.csv``, the README's source.

The repeat's routed database, the fresh clone's and that of the final run at 0f46863 are equal
byte for byte, as were the runs before them at ab92cb4; synthesis, placement and routing run
with a fixed thread count.

Key lines of the release run::

    signoff 1.6d: petunia (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          27 of 27 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS petunia: 31 passed; not applicable: frozen, rebuilt, levels

Fresh clone against the repeat
------------------------------

``tests/release/compare_runs.py`` compared every figure of the two sign-off reports
(``report.json``) with a tolerance of 2% (for a slack, arrival or skew, 2% of the core clock
period). 114 of 115 figures are equal; the one that is not is the RTL simulation's wall-clock
time (10.19 s against 9.82 s), which the script lists as a run time and does not judge. The
script fails on a report with the peak power 5% higher (``differs: power_mw``, exit 1). The
generated table is ``runs/release-1.0-figures.rst``.

The own checks that ``make signoff`` runs after the sign-off printed the same 358 ``PASS``
lines and no ``FAIL`` in both runs, among them::

    PASS utilization: 54.6% (cells 1048919 um2, memories 700029 um2)
    PASS pad table: the layout's 64 pads match doc/pad_table.rst
    INFO chain 0: 2093 flops, 4194 outputs compared, 0 wrong
    INFO chain 3: 2092 flops, 4195 outputs compared, 0 wrong
    SCAN SHIFT PASS
    INFO  574571.0 ns: BIST_FAIL 0x0080 with a fault in 'tap'
    BENCH PASS
    XCHECK PASS
    PASS IR drop VDD: 5.48 mV, 0.46% of 1.20 V (limit 2.00%), at clkbuf_0_u_core__2336_ (571.4, 585.4)
    PASS IR drop VSS: 6.29 mV, 0.52% of 1.20 V (limit 2.00%), at DECAP_16565 (1235.3, 696.0)
    PASS idle power: 3.549 mW is 8.5% of the peak's 41.745 mW (limit 15%)
    PASS lib func slow_1p08V_125C spi_mosi: setup slack 0.246 ns (clk_spi fall to rise, ...)
    VIEWS PASS

Against the README
------------------

Every figure of the README's table that the sign-off or the own checks give was read in the
fresh clone's run and equals the README's: setup +0.244 ns (func and bist, slow), +0.856 ns
(shift), hold +0.094 ns, 60,211 cells synthesized and 57,018 without buffers and ties, 8,371
registers, 13 cycles per sample, latency 6 samples, tap update 3,458 cycles, die
6,404,034 um2, utilization 54.6%, scan chains 2,093, 2,093, 2,093 and 2,092, IR drop 0.46%
and 0.52%, idle power 8.5%, power 61.98 mW, DRC and LVS passing. The clock tree figures come
from ``make clock-report``, which ``make signoff`` does not run; the routed database that it
reads is the same. No difference needed explaining.

What was not run
----------------

The kit's extra DRC rules were not run in any of the three runs (``decks.extra_rules`` is false
at this size). ``make clock-report`` and ``make power-figures`` were not repeated on the fresh
clone. The continuous integration (``.ci/run``) ran on a clean checkout as the README gives.
