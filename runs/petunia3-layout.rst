Closing the layout of petunia3
==============================

Runs: the flow of ``petunia3`` from its first floorplan to sign-off timing, between commits
d44a68a and edaa51c, each routed layout judged by ``signoff run signoff/petunia3.toml --only
timing``. The flow is deterministic at a fixed thread count, so a rerun of the same inputs gives
the same database.

First layout
------------

Synthesis at three lanes gave 74,597 cells with 10,131 registers. The first floorplan fixed
the outline at 1961.28 x 1961.82 um (53.0% of 1,242,236 um2 of cells at their scan twins' size
and 796,296 um2 of SRAM), a die of 2701.44 x 2702.70 um. Placement met timing (+0.93 ns
before the trees) with 85 congested edges against 7 at two lanes, and the whole flow to a
routed layout took about five minutes on seven threads.

The first route left three shorts, each where a north VSS spoke crossed an I/O filler beside
its pad on TopMetal1::

    violation type: Short
        srcs: net:VSS inst:IO_FILL_IO_NORTH_9_50
        bbox = (1870.0800, 2384.0000) - (1926.0000, 2402.0000) on Layer TopMetal1

A VSS spoke is centred on the mesh strap nearest its pad, which on the wider core lies up to
half a strap pitch off the pad's centre, so the spoke's last 20 um, inside the pad ring, ran
past the pad's edge into the fillers' rails. That part of the spoke now keeps to the pad's
own width. The next route had no violation.

What the sign-off timing showed
-------------------------------

The first sign-off timing (run t1) passed every slack but one load limit and left the least
margins at the pins:

.. code-block:: text

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/CAP_TX_E/rdata[27]$_DFF_P_/Q 347.5 fF (at most 300)
    setup/func/slow_1p08V_125C 0.192 ns (at least 0), spi_mosi to u_core/u_spi_regs/spi_gain_step[0]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C 0.090611 ns (at least 0), u_core/u_spec/tx_host_wdata[8]$_DFFE_PP_/Q to u_core/g_lane[0].u_lane/line[40]$_DFFE_PN0P_/SCD

Release 1.0 closed at +0.244 ns of setup and +0.094 ns of hold, and ``petunia3`` must do as
well. Each miss was read at its cause.

``spi_mosi``. At the clock tree stage the pin's worst path in shift mode, fast corner, read
-1.535 ns of hold before the repair and +0.268 ns after it, with six ``sg13g2_dlygate4sd3_1``
and a few smaller cells on the pin (1.8 ns at the fast corner, 4.2 ns at the slow). Its hold
counts against the SPI domain's scan clock, which the tree builder took from the leaf of the
core clock's trunk, 15 buffers and 2.8 ns (slow) from the clock pad. The same cells stand in
the functional path, where the pin has 5 ns of the SPI period, so every buffer of that trunk
costs the functional setup about two. The SPI clock mux now takes its scan input ten buffers up
the trunk (both levels), and the SPI registers still sit within the port skew bound of shift
mode (1.18 to 1.43 ns against 1.5 in the runs below).

The overshoot of the hold repair was traced on a copy of the clock tree stage that saved the
database before the repairs. The repair left +0.268 ns in its own estimate of the parasitics,
against the 0.1 ns asked, so no later stage adds it. Repeating the repair with
``-hold_beyond 0`` gave +0.277 ns and with ``-hold_missed_only`` +0.278 ns, both with the
pin's setup at +0.045 ns in that estimate. The cause inside the repair was not found. A run
without the SPI clock branch's eight buffers gave the pin +0.22 ns of setup on the flow's
estimate, so the branch delay stays.

The DAC pins. With the earlier SPI scan clock, the least setup moved to the DAC data pins in
shift mode (+0.104 ns, run t2). Each pin's output gate and its two registers sat mid-die at
x = 1,000 to 1,160 um, and the wire to the pad at x = 2,381 um took 1.2 ns at the slow corner.
The placement stage now puts each pin's output gate, registers and the buffers between them
beside the pin's pad, and the margin came back to +0.6 to +0.8 ns.

Memory clocks. The flow's own report of the second route showed ``XSPEC``'s data inputs 0.21
ns short of hold at the slow corner, with the memory clocked only 0.32 ns ahead of its
registers on the deeper tree. Ten trunk buffers for the memories' gates (run t2 to t4) came
from that report. The sign-off of the same layout met hold there (at least 0.31 ns at the
slow corner), because the route stage's repair had mended it, and the longer chains of delay
buffers behind each memory gate left the read registers' scan links short of margin instead.
Both levels take their memories' clock six buffers up the trunk again.

Loads and hold margin. Load and slew are repaired on the global routes with a fifth of each
limit in hand, and hold with 0.2 ns, because detailed routing moved a capture bank's read
register past its load limit and the scan links lose up to 0.1 ns of hold between the global
routes and the extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns), worst path
     - Hold (ns), fast
     - Other
   * - t1
     - spokes inside the pads, memory gates ten buffers up
     - +0.192, ``spi_mosi``
     - +0.091
     - 1 pin over its load limit
   * - t2
     - SPI scan clock eight buffers up, load margin, hold margin 0.13
     - +0.104, ``dac_data[5]`` in shift
     - +0.103
     - ``spi_mosi`` at least +0.536
   * - t3
     - DAC output cells at their pads, ``MARGIN`` reset 0x3000
     - +0.253, ``spi_mosi``
     - +0.038
     - DAC pins +0.756
   * - t4
     - SPI scan clock ten buffers up, hold margin 0.2
     - +0.299, ``spi_mosi``
     - +0.065
     - ``petunia``: +0.743, +0.134
   * - t5
     - memory gates six buffers up (commit edaa51c)
     - +0.376, a lane's correlator
     - +0.124
     - ``spi_mosi`` no longer the worst path; DAC pins +0.615

Run t5 is the layout of commit edaa51c. The final run at commit a83375b rebuilt it from an
empty build folder and gave the same slacks (``runs/petunia3-signoff.rst``). Not run here: the sign-off's other groups, which the final run gives.
