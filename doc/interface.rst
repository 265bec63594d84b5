Ports and registers
===================

Petunia-ICS sits between the receive ADC and the transmit DAC of a DVB-T gap
filler. It takes 12-bit I/Q sample pairs at 9.14 Msps, subtracts its estimate
of the transmit antenna's coupling, applies the output gain and sends the
result to the DAC exactly six sample periods later. You configure it through
an SPI register file and watch it on two status pins, ``mute`` and ``irq``.
What the datapath computes, bit for bit, is given in the design specification,
section Arithmetic. This guide gives what you see at the pins and registers,
and the outcome wherever two requests meet. It describes both chips built
from the same RTL: ``petunia`` with two cancellation lanes (26 taps) and
``petunia3`` with three (39 taps). Where a figure depends on the number of
lanes, N_LANES, the guide gives it for both.


Pins
----

Inputs use the kit's ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.
Every output drives a board load of 5 pF. A budget is the external delay on
the pin, measured from the named clock edge, and holds at every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 7 6 20 20 31

   * - Pin
     - Side
     - Dir
     - Clock and edge
     - Budget
     - Function
   * - ``adc_clk``
     - West
     - in
     - source of ``clk_sample``
     - 9.14 MHz (109.409 ns)
     - sample clock forwarded by the ADC
   * - ``adc_data[11:0]``
     - West
     - in
     - ``adc_clk``, both edges
     - input 2 ns min, 24 ns max
     - I at the rising edge, Q at the falling edge, two's complement
   * - ``dac_clk``
     - East
     - out
     - ``clk_dac``, a copy of ``adc_clk``
     - generated clock
     - clock forwarded to the DAC
   * - ``dac_data[11:0]``
     - East
     - out
     - ``dac_clk``, both edges
     - output 25 ns
     - I launched at the rising edge, Q at the falling edge, two's complement
   * - ``clk``
     - North
     - in
     - source of ``clk_core``
     - 120 MHz (8.333 ns), 20 MHz in scan shift
     - core clock, and the clock of every domain in scan shift
   * - ``rst_n``
     - North
     - in
     - none, asynchronous
     - 8.333 ns from the pin to every domain's synchronizer, inside the
       50 ns allowed on ``adc_clk``
     - chip reset, active low, asserted asynchronously
   * - ``spi_sclk``
     - North
     - in
     - source of ``clk_spi``
     - 10 MHz at most (100 ns), gapped
     - SPI clock, low between frames
   * - ``spi_cs_n``
     - North
     - in
     - ``spi_sclk``, falling
     - input 45 ns
     - frame select, active low
   * - ``spi_mosi``
     - North
     - in
     - ``spi_sclk``, falling
     - input 45 ns
     - command and write data, sampled at the rising edge
   * - ``spi_miso``
     - North
     - out
     - ``spi_sclk``, rising
     - output 45 ns
     - read data, 0 outside the data bits of a read
   * - ``scan_in[3:0]``
     - South
     - in
     - ``clk`` in scan shift
     - 40% of the scan period
     - scan chain inputs
   * - ``scan_out[3:0]``
     - South
     - out
     - ``clk`` in scan shift
     - 40% of the scan period
     - scan chain outputs
   * - ``scan_en``
     - South
     - in
     - ``clk`` in scan shift
     - 40% of the scan period
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - South
     - in
     - static
     - 40% of the scan period
     - 1 selects test clocking and the reset bypass
   * - ``mute``
     - South
     - out
     - ``adc_clk``, rising
     - output 50 ns
     - 1 while the transmitter is muted
   * - ``irq``
     - South
     - out
     - ``adc_clk``, rising
     - output 50 ns
     - interrupt, active high

The three clock sources ``clk``, ``adc_clk`` and ``spi_sclk`` are mutually
asynchronous. ``dac_clk`` follows ``adc_clk`` in every reset and mode (in
scan shift it follows ``clk``).

The ring holds 64 pads. Core supply enters through six VDD and six VSS pads,
two pairs each on the north and south sides and one pair at the middle of the
east and west sides.

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 20 10

   * - Side
     - Signal pads
     - Core supply pads
     - I/O supply pads
     - Total
   * - West
     - 13
     - VDD, VSS at mid-side
     - IOVDD, IOVSS
     - 17
   * - East
     - 13
     - VDD, VSS at mid-side
     - IOVDD, IOVSS
     - 17
   * - North
     - 6
     - two VDD, two VSS
     - IOVDD, IOVSS
     - 12
   * - South
     - 12
     - two VDD, two VSS
     - IOVDD, IOVSS
     - 18
   * - All
     - 44
     - 12
     - 8
     - 64


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking and use
   * - func
     - 0
     - 0
     - the three clock sources as above, normal operation
   * - shift
     - 1
     - 1
     - every domain runs on ``clk`` at 20 MHz, four chains from
       ``scan_in[3:0]`` to ``scan_out[3:0]`` of equal length within one flop
   * - bist
     - 0
     - 0
     - as func, with the memory test driving the SRAMs' own test ports after
       ``CMD.bist_start``

With ``test_mode`` at 1 every domain's reset comes straight from ``rst_n``,
``CTRL.core_reset`` and ``CTRL.conv_reset`` have no effect, and ``spi_cs_n``
no longer clears the frame state, so shifting never resets a chain. In
functional mode ``scan_out`` is held at 0, since each output is gated by
``test_mode``.


Converter ports
---------------

The ADC presents one pair every period of ``adc_clk``. The chip samples
``adc_data`` as I at a rising edge and as Q at the falling edge that follows.
The output for that pair leaves on ``dac_data`` with its I launched at the
sixth rising edge of ``adc_clk`` after the one that sampled the input I, and
its Q at the falling edge that follows. This latency of six sample periods is
the same at every phase of ``clk`` against ``adc_clk`` and after every reset,
so the taps stay valid across resets. The limit is seven.

The core processes one pair every 13 core cycles (9.23 Msps), which is
faster than the ADC, so in steady state it waits for each pair. The ADC FIFO
holds eight pairs. After a stall of the core, for example because ``clk``
stopped, the core looks at the FIFO at every slot start. In the first slot
after ``clk`` restarts, the core still sees the write pointer from before the
stop and takes the pair that it names, which after a stop of eight periods or
more can be a later pair in that entry. That slot's output leaves as zero,
but its pair passes through the high-pass and its output enters the delay
line. From the next slot start on, with two or more pairs waiting, it takes
the newest pair and drops the others, because a pair processed later than
that would miss its DAC read. A stall of k sample periods therefore costs at
most k + 1 zero pairs at the DAC (k + 3 after a stop of seven periods or
more), and the output then resumes at the six-period latency. For
D + 13 x N_LANES slots after the restart the estimate is not that of the
pairs sent.

The DAC side reads each pair four sample periods after the ADC side wrote it.
It sends the pair only when the core's write pointer, as the sample domain
sees it through its synchronizer, is one to three entries past that pair and
has passed it since the pointer last stood still for two sample periods. After
the pointer stood still for seven periods or more, the first two entries that
it passes on restarting also go out as zero. Otherwise it sends zero for
that pair and sets ``STATUS.underrun``. So every pair that the core dropped
or wrote too late leaves the DAC as zero, and a stopped ``clk`` gives zeros
from the first missed pair on. The first four reads after a reset of either
FIFO side send zero and never count as an underrun.

While muted, the chip sends zero on ``dac_data`` and ``mute`` is 1. The
converter side keeps running while muted, so the ADC is still sampled and
``LEVEL`` is still updated. ``dac_clk`` is ``adc_clk`` passed through, and
each ``dac_data`` pin is driven from one register that moves at the rising
edge and one that moves at the falling edge, so I changes only after a
rising edge and Q only after a falling edge.


SPI frames
----------

The SPI port works in mode 0, most significant bit first. ``spi_sclk`` is low
while ``spi_cs_n`` is high. The master changes ``spi_mosi`` and ``spi_cs_n``
after a falling edge of ``spi_sclk`` (at most 45 ns after it) and the chip
samples them at the next rising edge. The chip changes ``spi_miso`` at most
45 ns after a rising edge, and the master samples it at the next rising edge.
A frame starts when ``spi_cs_n`` falls. Its first byte is the command, a read
bit (1 for a read) followed by the 7-bit address.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rising edges
     - Write frame
     - Read frame
   * - 1
     - ``spi_mosi`` = 0
     - ``spi_mosi`` = 1
   * - 2 to 8
     - address bits 6 to 0
     - address bits 6 to 0. The snapshot request leaves at edge 8.
   * - 9 to 16
     - data bits 15 to 8
     - turnaround byte, ``spi_mosi`` ignored. Data bit 15 is launched on
       ``spi_miso`` at edge 16.
   * - 17 to 24
     - data bits 7 to 0, the register is written at edge 24
     - the master samples data bits 15 to 8
   * - 25 to 32
     - none
     - the master samples data bits 7 to 0

A frame is one command. Edges after the last bit of the frame are ignored
until ``spi_cs_n`` rises, and ``spi_miso`` is 0 outside the 16 data bits of a
read. Keep ``spi_cs_n`` high for at least 100 ns between frames.

Outside ``test_mode``, ``spi_cs_n`` high clears the bit counter and frame
state at once, without a clock edge, and leaves every register as it is. So
you can abort a frame at any point. A write frame cut before edge 24 writes
nothing. A read frame cut before edge 8 has no effect. A read frame that
reached edge 8 has its snapshot taken even if it is cut afterwards, which
matters only for ``SLOT_MIN``.

After ``rst_n`` rises the SPI logic needs two rising edges of ``spi_sclk`` to
leave reset. Send one dummy byte (``spi_cs_n`` low, eight edges with
``spi_mosi`` at 0, then ``spi_cs_n`` high) before the first frame. The frame
after the dummy byte is accepted in full. Without the dummy byte the first
frame loses its first bits, so a read returns 0x0000 and a write can land
shifted in another register.

Writes to a read-only or unknown address are ignored. Reads of an unknown
address return 0. Unused bits read 0 and ignore writes.

A read of a read-write register returns the value that the SPI side holds,
which is the last value written (after clamping), so a read in the frame right
after a write returns the new value. Each write to an address from ``CTRL``
to ``MUTE_TH`` enters a queue of 16 writes to the core, which applies them in
order, one a core cycle, and reaches the core's copy within 4 core cycles
after edge 24. ``CMD.unmute`` and ``CMD.bist_start`` act within 6 core cycles
after edge 24, and ``CMD.clear_underrun`` as the ``CMD`` table gives. While
``clk`` is stopped the queue keeps the writes, and the core applies them in
order once ``clk`` runs, so its copies end up as the SPI side holds them. A
write that finds 16 writes waiting changes the SPI side's register but does
not reach the core, so write no more than 16 times while ``clk`` is stopped.
``SCRATCH`` stays in the SPI domain. ``CTRL.core_reset`` and
``CTRL.conv_reset`` act straight from the SPI register, at edge 24.

A read of a snapshot register returns the addressed register as the core
captured it in one core cycle, 2 to 3 core cycles after edge 8 of the read
frame. All bits of one register come from that cycle. Two registers read in
two frames are two separate snapshots. The core's answer must be back in the
SPI domain by edge 16, which it is whenever ``clk`` runs. While ``clk`` is
stopped every read of a snapshot register returns 0x0000.


Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 18 10 48

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5042 or 0x5043
     - chip identity, 0x5040 plus the number of lanes. It reads 0x5042 on
       ``petunia`` (two lanes) and 0x5043 on ``petunia3`` (three lanes).
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - [0] ``track_en``, [1] ``core_reset``, [2] ``conv_reset``
   * - 0x02
     - ``CMD``
     - WO, reads 0
     - none
     - [0] ``unmute``, [1] ``bist_start``, [2] ``clear_underrun``
   * - 0x03
     - ``STATUS``
     - RO snapshot
     - see below
     - [0] ``muted``, [1] ``taps_valid``, [2] ``tracking``, [3]
       ``bist_busy``, [4] ``bist_done``, [5] ``bist_fail``, [6]
       ``underrun``, [7] ``standby``, [10:8] ``phase``, [11] ``clear_busy``
   * - 0x04
     - ``IRQ_STATUS``
     - RW1C snapshot
     - 0x0000
     - [0] ``check_fail``, [1] ``mute_event``, [2] ``underrun``, [3]
       ``bist_done``
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - [3:0], one enable for each bit of ``IRQ_STATUS``
   * - 0x06
     - ``DELAY``
     - RW
     - 6
     - [4:0] bulk delay D in samples, 2 to 17. A write mutes and clears the
       memories (section Bulk delay change).
   * - 0x07
     - ``DC_SHIFT``
     - RW
     - 10
     - [3:0] high-pass shift K, 4 to 15
   * - 0x08
     - ``AVG_SHIFT``
     - RW
     - 4
     - [2:0] averaging memory, 0 to 7
   * - 0x09
     - ``FLOOR``
     - RW
     - 0
     - [3:0] floor F of the divide, the all-bin mean of the auto-spectrum
       shifted right by F
   * - 0x0A
     - ``GAIN_TARGET``
     - RW
     - 32
     - [7:0] gain that recovery climbs to
   * - 0x0B
     - ``GAIN_MIN``
     - RW
     - 8
     - [7:0] gain after unmute and after a mute
   * - 0x0C
     - ``GAIN_STEP``
     - RW
     - 4
     - [7:0] gain increase after a passing check
   * - 0x0D
     - ``GAIN_BACKOFF``
     - RW
     - 8
     - [7:0] gain decrease after a failing check
   * - 0x0E
     - ``MARGIN``
     - RW
     - 0x2000 or 0x3000
     - [15:0] loop-gain margin, unsigned Q1.15. It resets to 0x2000 on
       ``petunia`` and to 0x3000 on ``petunia3``.
   * - 0x0F
     - ``MUTE_TH``
     - RW
     - 0x6000
     - [15:0] mute threshold, unsigned Q1.15
   * - 0x10
     - ``GAIN_CUR``
     - RO snapshot
     - 8
     - [7:0] gain in use
   * - 0x11
     - ``LEVEL``
     - RO snapshot
     - 0
     - [10:0] input peak level
   * - 0x12
     - ``TAP_PEAK``
     - RO snapshot
     - 0
     - [5:0] index, [15:8] magnitude of the largest loaded tap
   * - 0x13
     - ``BLOCKS``
     - RO snapshot
     - 0
     - [15:0] tap loads since the last core reset
   * - 0x14
     - ``BIST_FAIL``
     - RO snapshot
     - 0
     - [N_LANES + 6:0] one fail flag per memory ([8:0] on ``petunia``,
       [9:0] on ``petunia3``)
   * - 0x15
     - ``UPDATE_CYCLES``
     - RO snapshot
     - 0
     - [15:0] core cycles of the last tap update
   * - 0x16
     - ``SLOT_MIN``
     - RO snapshot, read clears
     - 255
     - [7:0] shortest slot since the last read
   * - 0x17
     - ``SCRATCH``
     - RW
     - 0x0000
     - [15:0] no function, for testing the port

Gains are unsigned with 5 fraction bits, so 32 is unity and 8 is one
quarter. ``MARGIN`` and ``MUTE_TH`` are magnitudes of the loop gain with 15
fraction bits, so 0x2000 is 0.25, 0x3000 is 0.375 and 0x6000 is 0.75. How the core uses
``DELAY``, ``DC_SHIFT``, ``AVG_SHIFT``, ``FLOOR`` and the gain fields is given
in the design specification, section Arithmetic. Why the estimator's fields
reset to these values is given there in section Reset settings.

Only the listed bits of a register are written, so a ``FLOOR`` write of
0xFFFF stores 15. A ``DELAY`` field value below 2 stores 2 and one above 17
stores 17, and a ``DC_SHIFT`` field value below 4 stores 4. Reads return the
stored value, and the core uses the stored value.


Control and commands
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bit
     - Name
     - Effect
   * - ``CTRL[0]``
     - ``track_en``
     - 1 lets the sequencer start estimation blocks while the transmitter is
       not muted. Writing 0 lets the block in progress finish and starts no
       new one.
   * - ``CTRL[1]``
     - ``core_reset``
     - 1 holds the core in reset until you write 0 (section Resets)
   * - ``CTRL[2]``
     - ``conv_reset``
     - 1 holds the sample domain in reset until you write 0
   * - ``CMD[0]``
     - ``unmute``
     - clears the mute and sets the gain in use to ``GAIN_MIN``. The output
       is unmuted from the next DAC FIFO write, and ``mute`` falls within
       three rising edges of ``adc_clk``. Ignored while not muted (the gain
       stays as it is), from ``bist_start`` until the memory clear after the
       test has ended, from a ``DELAY`` write until the memory clear after
       it has ended, during every memory clear, while the core is in reset,
       and when the same write sets ``bist_start``.
   * - ``CMD[1]``
     - ``bist_start``
     - mutes the transmitter, sets the gain to ``GAIN_MIN`` and clears
       ``taps_valid`` at once. The memory test starts when the sequencer's
       current phase has ended, and the memory clear follows it. The
       transmitter stays muted until you unmute it. Ignored while a test
       runs or waits to start, and while the core is in reset.
   * - ``CMD[2]``
     - ``clear_underrun``
     - clears the flag ``STATUS.underrun`` in the sample domain at the third
       or fourth rising edge of ``adc_clk`` after edge 24. A miss before that
       edge is cleared with it, and one at that edge or later sets it again.
       Ignored while the core is in reset.

A command bit written as 0 does nothing. Commands are not held while they
are ignored, so send them again when the condition has ended.


Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``muted``
     - the core's mute state. 1 after every core reset, ``bist_start`` and
       ``DELAY`` write, and after a check that mutes, until an accepted
       unmute. It stays 1 through the memory test and the memory clear. A
       ``conv_reset`` does not change it, though the ``mute`` pin is 1
       during that reset.
   * - 1
     - ``taps_valid``
     - 1 from the slot start at which the first loaded taps come into use
       after a memory clear. While 0 the estimate is zero and the output is
       the input after the high-pass and gain. Cleared by a core reset and
       at once by ``bist_start`` and by a ``DELAY`` write.
   * - 2
     - ``tracking``
     - 1 while an estimation block is in progress (``phase`` 2 to 7),
       warm-up blocks included
   * - 3
     - ``bist_busy``
     - 1 while the memory test runs, about 10,260 core cycles
   * - 4
     - ``bist_done``
     - 1 after a memory test ended, until the next test starts or a core
       reset
   * - 5
     - ``bist_fail``
     - OR of ``BIST_FAIL``
   * - 6
     - ``underrun``
     - 1 after the DAC side missed a pair, until ``CMD.clear_underrun``,
       ``rst_n``, ``core_reset`` or ``conv_reset``.
   * - 7
     - ``standby``
     - 1 while the lanes, transform engine, estimator, monitor and their
       memories have their clocks stopped (section Mute and standby)
   * - 10:8
     - ``phase``
     - sequencer phase: 0 idle, 1 clear, 2 capture, 3 forward transform,
       4 average, 5 divide and check, 6 inverse transform, 7 tap load.
       The memory test shows as 0 with ``bist_busy`` at 1.
   * - 11
     - ``clear_busy``
     - 1 while the memory clear writes its 512 words, inside ``phase`` 1

The memory clear (``phase`` 1) lasts 518 core cycles. During a core reset
``STATUS`` reads 0x0001. After
the release it reads 0x0101 for the first 2 and the last 4 cycles of the
clear and 0x0901 in between, then 0x0001, and 0x0081 once standby is
reached, at the earliest D + 13 x N_LANES + 2 slots after the release
(D + 28 on ``petunia``, D + 41 on ``petunia3``).

The other snapshot registers hold the following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Register
     - Meaning
   * - ``GAIN_CUR``
     - the gain G in use, G/32. After a core reset, a mute, an unmute and
       ``bist_start`` the gain is at its minimum, and ``GAIN_CUR`` then
       follows ``GAIN_MIN``, also when you write it, until the first check
       that steps the gain. It reads 8 after a core reset with ``GAIN_MIN``
       at its reset value.
   * - ``LEVEL``
     - max(abs(I), abs(Q)) of the 12-bit ADC words, peak over the last
       completed group of 1024 processed pairs, with -2048 read as 2047. It
       is updated at the end of every group, muted or not. Groups count
       processed pairs from the first slot after ``rst_n`` or a core reset.
       A core reset clears it, and it stands still while no slot runs.
   * - ``TAP_PEAK``
     - for the last loaded taps, the index k (0 to 13 x N_LANES - 1, so 0
       to 25 on ``petunia`` and 0 to 38 on ``petunia3``) of the tap with the
       largest abs(T_I) + abs(T_Q), the lowest index on a tie, and bits 14
       to 7 of that sum, or 255 where the sum is 32,768 or more. It changes
       when the load phase ends.
   * - ``BLOCKS``
     - number of tap loads since the last core reset, modulo 65,536. It
       counts when the load phase ends, up to one slot before the taps come
       into use. Warm-up blocks load nothing and leave it as it is.
   * - ``BIST_FAIL``
     - one sticky flag per memory from the last test, bit 0 to N_LANES + 6
       in the order ``CAP_RX_E``, ``CAP_RX_O``, ``CAP_TX_E``, ``CAP_TX_O``,
       ``XSPEC``, ``ASPEC``, ``PREV``, ``TAP0``, ``TAP1`` and, on
       ``petunia3``, ``TAP2``. All flags are set
       when the test ends. Cleared when a test starts and by a core reset.
   * - ``UPDATE_CYCLES``
     - for the last loaded block, core cycles from the end of its averaging
       pass (two cycles after its last averaging write) to the slot start at
       which its taps came into use, saturating at 65,535
   * - ``SLOT_MIN``
     - the least number of core cycles between two consecutive slot starts
       since the last read of this register, saturating at 255. At
       9.14 Msps most intervals are 13 cycles and some 14, and back-to-back
       slots after a stall give 13. The read sets it back to 255 in its
       snapshot cycle.


Tracking
~~~~~~~~

Every memory clear (after ``rst_n``, a core reset, every memory test and
every ``DELAY`` write) starts the averaging memory afresh, and
``taps_valid`` is 0 after it. Block b after the clear (b = 0, 1, 2 and so
on, counting completed averaging phases up to 127) averages with the shift
min(``AVG_SHIFT``, floor(log2(b + 1))). While ``taps_valid`` is 0, the
blocks with b below 2^AVG_SHIFT - 1 are warm-up blocks, 15 of them at the
reset value 4. A warm-up block captures, transforms, averages and divides,
and writes ``PREV``, but its check changes neither the gain nor the mute and
raises no interrupt, and it loads no taps. It ends after its divide phase.
So after a memory clear ``BLOCKS`` and ``GAIN_CUR`` stand still and
``taps_valid`` stays 0 for the first 2^AVG_SHIFT - 1 blocks, and the next
block is the first that checks and loads. ``AVG_SHIFT`` at 0 gives no
warm-up. An unmute does not clear the memories, so it starts no warm-up.

The divide smooths each bin's auto-spectrum over the 32 bins around it and
divides by that, or by the level where the level is larger. The level is
the mean auto-spectrum of all 512 bins shifted right by ``FLOOR``. A bin
counts when its smoothed auto-spectrum lies above the level. A block in which no bin counts is handled like a
warm-up block. It writes its estimate to ``PREV``, its check takes no
decision, and it ends after its divide phase without a load, so ``BLOCKS``,
``GAIN_CUR`` and ``taps_valid`` stay as they are.

``AVG_SHIFT`` and ``FLOOR`` are taken in the first cycles of each averaging
phase and hold for that block's averaging, warm-up decision, level and
divide. Once ``taps_valid`` is 1 every block checks and loads, so a larger
``AVG_SHIFT`` written then only lets the averaging memory grow. Written
while ``taps_valid`` is still 0, it extends the warm-up until the block
count since the clear reaches the new 2^AVG_SHIFT - 1.

In a normal block the check compares the block's largest change of estimate,
weighed with the square of the gain in use at the start of the divide
phase, against ``MARGIN`` and ``MUTE_TH``, which the monitor takes in the
first 40 core cycles of that phase. The check also fails when the block's
output power exceeds four times that of the block averaged before it, but
only where both blocks ended their averaging pass at the same gain
(``GAIN_CUR`` as the pass ends). A gain step by itself can raise the power
more than four times, so the power test is idle while the gain ramps and
active once the gain stands still, at ``GAIN_TARGET`` or with ``GAIN_STEP``
at 0. Every block whose averaging pass runs, a warm-up block too, passes its
power and gain on to the next. Both are zero after every memory clear, and
a zero previous power never fails the check. The check ends about 1,070 core
cycles after the phase starts, and the gain steps then, with the values of
``GAIN_STEP``, ``GAIN_BACKOFF``, ``GAIN_MIN`` and ``GAIN_TARGET`` at that
moment. A passing check sets the gain to min(G + ``GAIN_STEP``,
``GAIN_TARGET``), also where that lowers it. A failing check sets
``IRQ_STATUS.check_fail`` and lowers the gain by ``GAIN_BACKOFF`` once,
whichever of its two tests failed, or mutes where that would fall below
``GAIN_MIN``. A check above ``MUTE_TH`` mutes. A check that mutes also sets
``IRQ_STATUS.mute_event`` and sets the gain to ``GAIN_MIN``. The block's taps come into use about 2,400 core cycles after
the check, passing or not.

A normal block lasts about 15,900 core cycles (132 us) and a warm-up block
about 13,500 (113 us). From an unmute after a memory clear, at the reset
values, the first load comes after about 1.8 ms and the gain can reach 32
after about 2.5 ms. Short testbench runs raise ``MARGIN`` or set
``GAIN_MIN`` equal to ``GAIN_TARGET``, and lower ``AVG_SHIFT``, as the cases
of the design specification, section Closed-loop behaviour, explain.


Interrupts
~~~~~~~~~~

A bit of ``IRQ_STATUS`` is set by its event in the core and stays set until
you write 1 to it. Writing 0 leaves it as it is. ``irq`` is the OR of
``IRQ_STATUS`` AND ``IRQ_ENABLE``, registered on ``adc_clk``, and follows a
change within three rising edges of ``adc_clk``. ``IRQ_STATUS`` is reset by
``rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Name
     - Set when
   * - 0
     - ``check_fail``
     - the check of a normal block fails (its block maximum exceeds the
       margin or the mute threshold, or its output power four times the
       previous block's at the same gain). Never set by a warm-up block or
       a block in which no bin counts.
   * - 1
     - ``mute_event``
     - a check mutes the transmitter. A mute by reset, by ``bist_start`` or
       by a ``DELAY`` write does not set it, nor does a check that finds the
       transmitter muted.
   * - 2
     - ``underrun``
     - ``STATUS.underrun`` rises, as the core sees it, so only while
       ``clk`` runs
   * - 3
     - ``bist_done``
     - a memory test ends


Mute and standby
~~~~~~~~~~~~~~~~

``mute`` is the core's mute state registered on ``adc_clk``, and follows it
within three rising edges. It is also 1 at once, without a clock edge, while
any of ``rst_n``, ``core_reset`` or ``conv_reset`` is asserted. The chip comes
out of every core reset muted, and only ``CMD.unmute`` clears the mute.

The mute state is decided in this order of priority:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Rank
     - Request
     - Outcome
   * - 1
     - hold from ``bist_start`` until the memory clear after the test has
       ended, from a ``DELAY`` write until the memory clear after it has
       ended, and through every memory clear
     - muted at the gain ``GAIN_MIN``. A check that ends meanwhile takes no
       decision and sets no ``mute_event``.
   * - 2
     - a check that exceeds ``MUTE_TH``, or fails where the back-off would
       fall below ``GAIN_MIN``
     - muted at the gain ``GAIN_MIN``, ``mute_event`` set
   * - 3
     - ``unmute``, only while muted
     - unmuted at the gain ``GAIN_MIN``
   * - 4
     - a passing or failing check, only while not muted
     - the gain steps (section Tracking)

A block whose averaging phase has ended finishes its divide, inverse
transform and load after a mute, so the taps that the muting check measured
are loaded and ``BLOCKS`` counts them. A block that is still in its capture,
forward transform or averaging phase when the mute comes runs that phase to
its end and is then dropped. A block dropped in its capture or forward
transform writes no averages, and one dropped in its averaging phase has
written its averages but takes no divide, check or load. No block starts
while muted. The taps and ``taps_valid`` are kept through a mute, so an unmute
brings the last loaded taps back at ``GAIN_MIN``.

Once muted, the core keeps its lanes running for D + 13 x N_LANES + 2
further slots (D + 28 on ``petunia``, D + 41 on ``petunia3``), counted from
the mute with the D in use, so zeros fill the bulk delay and the lanes' delay
line. It also waits until the block in progress has ended or been dropped,
a loaded page has been swapped in, and a pending memory clear or memory test
has ended. It then stops the clocks of the lanes, transform engine,
estimator, monitor and every SRAM, and sets ``STATUS.standby``. Only the
converter interface, the level detect, the sequencer's state and the SPI
logic stay clocked. An accepted unmute ends standby before the first slot
after it. If the mute lasted that many slots or more, the delay line holds
only the zeros sent while muted, so the first estimates after the unmute use
no output from before the mute.


Memory test
~~~~~~~~~~~

``bist_start`` mutes at once, sets the gain to ``GAIN_MIN``, clears
``taps_valid`` and makes every unmute ignored. The sequencer lets its
current phase end and drops the block in progress, so no tap load follows.
A capture waits for its slots, so with ``adc_clk`` stopped in a capture the
test waits too. The test then runs March C- on all memories (nine on
``petunia``, ten on ``petunia3``) in three
groups (``bist_busy`` at 1, about 10,260 core cycles), sets ``BIST_FAIL``,
``bist_done`` and ``IRQ_STATUS.bist_done``, and the memory clear follows.
The transmitter stays muted until you unmute it after the clear, and the
averaging starts afresh with warm-up blocks.


Bulk delay change
~~~~~~~~~~~~~~~~~

Averages and taps estimated at one bulk delay do not fit another, so every
write of ``DELAY``, also of the value that it holds, starts the estimation
afresh. The new D is in use from the first slot that starts after the write
reaches the core. Like ``bist_start``, the write mutes at once, sets the gain
to ``GAIN_MIN``, clears ``taps_valid`` and makes every unmute ignored, but it
raises no interrupt. The sequencer lets its current phase end and drops the
block in progress, so no block that captured at two delays averages or
loads. A capture waits for its slots, so with ``adc_clk`` stopped or
``conv_reset`` set in a capture the clear waits too. The memory clear then
runs (``phase`` 1, 518 core cycles). The transmitter stays muted until you
unmute it after the clear, and the averaging starts afresh with warm-up
blocks at the new delay.

Write ``DELAY`` while the sequencer is idle (``phase`` 0, for example in
standby or with ``track_en`` at 0 after the last block has ended), and the
clear ends within 530 core cycles (4.4 us) of edge 24 of the write frame. Send the unmute no sooner than
4.5 us after that edge, because an unmute in the next frame can still fall
into the clear. While a block runs, the rest of its current phase comes
first, at most a capture of about 6,800 core cycles. An unmute that came too
early is ignored and leaves ``STATUS.muted`` at 1, so read it back.


Resets
------

Each reset is asserted without a clock edge and released through a
synchronizer in each domain, so a domain leaves reset two or three of its own
clock edges after the release. While the logic behind a port is in reset,
that port accepts nothing.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - Every domain is in reset. ``mute`` is 1, ``irq``, ``dac_data`` and
       ``spi_miso`` are 0, SPI frames are ignored and ADC pairs are dropped.
     - Every register holds its reset value. The SPI logic needs the dummy
       byte. The core clears its memories (518 cycles), stays muted and idle,
       and enters standby.
   * - ``core_reset``
     - The core datapath (high-pass, bulk delay, level detect), sequencer,
       transform engine, estimator, monitor, lanes, memory test and both
       sides of both FIFOs are in reset. ``mute`` is 1 and ``dac_data`` is
       0. ADC pairs are dropped. The SPI port works fully. Writes reach the
       core's copies and are applied. Commands are dropped. Snapshots return
       the reset values of the core's status. ``GAIN_CUR`` reads
       ``GAIN_MIN``. ``IRQ_STATUS`` and ``irq`` keep their values and keep
       working. ``STATUS.underrun`` is cleared, because the reset covers
       both sides of both FIFOs.
     - As after ``rst_n`` for the core. ``GAIN_CUR`` reads ``GAIN_MIN``,
       ``BLOCKS``, ``BIST_FAIL``, ``TAP_PEAK``, ``UPDATE_CYCLES`` and
       ``LEVEL`` read 0, ``SLOT_MIN`` reads 255. Register values written
       before or during the reset are in use. The latency is six sample
       periods again.
   * - ``conv_reset``
     - The DAC drive, the ``mute`` and ``irq`` output registers and the
       underrun flag are in reset from edge 24. ``mute`` is 1, ``irq`` and
       ``dac_data`` are 0 and ADC pairs are dropped. The core sees the reset
       2 to 3 core cycles after edge 24 and starts no slot from then on. The
       slot in progress completes, so its output enters the delay line, but
       it does not leave the DAC. Then both sides of both FIFOs are held in
       reset. ``STATUS.muted`` keeps the core's state. The core keeps its
       state, so a capture and a page swap wait, while the other phases run
       on. The SPI port and the core's commands work.
     - ``mute`` and ``irq`` follow the core again, and ``STATUS.underrun``
       is 0. The block in progress goes on with the new pairs. The latency
       is six sample periods again.
   * - SPI domain
     - Reset by ``rst_n`` alone. The bit counter and frame state are also
       cleared by ``spi_cs_n`` high, which is not a reset of the registers.
     - Two rising edges of ``spi_sclk`` pass before the first frame can
       start, hence the dummy byte.

``core_reset`` and ``conv_reset`` are asserted at edge 24 of the write frame
that sets them, and released at edge 24 of the frame that clears them. Both
may be set together.

The first access after each reset is defined as follows. After ``rst_n``, the
frame that follows the dummy byte is accepted. After ``core_reset`` the
core's copies were never reset, so a write arriving in the first core cycle
after the release is applied, and a ``bist_start`` arriving then is accepted
(the test runs once the memory clear has ended, and a full clear follows
it). A ``DELAY`` write arriving then is applied and asks for its own clear,
so a second full clear follows the first. An ``unmute`` in the first 518
core cycles after the release falls in the memory clear and is ignored.
After ``conv_reset``, ``core_reset`` or ``rst_n``, pairs sampled at the
first four rising edges of ``adc_clk`` after the release may be dropped. Every pair from the fifth rising edge on is
captured and leaves the DAC at the six-period latency, and until the first
captured pair's output is due the DAC sends zero.


Requests that meet
------------------

Where two requests meet on one field or resource the outcome is as follows.
Where it says either, the order is free and the testbench accepts both
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - ``IRQ_STATUS`` write of 1 and a new event of the same bit in the same
       core cycle
     - The bit stays set. An event before the write reaches the core is
       cleared by it.
   * - ``IRQ_STATUS`` snapshot and a new event in the same core cycle
     - The read shows either. The bit is never lost, since it stays set.
   * - ``CMD.clear_underrun`` and a new underrun at the rising edge of
       ``adc_clk`` at which the clear reaches the flag (section Control and
       commands)
     - ``STATUS.underrun`` stays set.
   * - Any snapshot and a change of status in the same core cycle
     - The read shows either the old or the new value of each bit, and all
       bits of the register come from one cycle.
   * - ``GAIN_CUR`` snapshot and the gain step at the end of a check
     - Either the old or the new gain, never a mix.
   * - A write of ``MARGIN`` or ``MUTE_TH`` and a check
     - A write that reaches the core before the divide phase starts is used
       by that block's check. One that arrives in the first 40 core cycles
       of the phase may be used by it or by the next (either), and a later
       one by the next.
   * - A write of ``GAIN_STEP``, ``GAIN_BACKOFF`` or ``GAIN_TARGET`` and the
       end of a check
     - A write that reaches the core before the check ends is used for its
       gain step. One in the same cycle may be used or not (either).
   * - A write of ``GAIN_MIN`` while the gain is at its minimum
     - The gain in use and ``GAIN_CUR`` take the new value at once, and the
       next output sample whose gain stage follows uses it.
   * - A write of ``AVG_SHIFT`` or ``FLOOR`` and a block
     - A write that reaches the core before the averaging phase starts is
       used by that block. One that arrives in the first two cycles of the
       phase may be used by it or by the next (either), and a later one by
       the next.
   * - A write of ``DELAY`` and a slot
     - The new value is used from the first slot that starts after the
       write reaches the core.
   * - A write of ``DELAY`` while tracking
     - The mute, the minimum gain and ``taps_valid`` at 0 take effect at
       once. The block in progress is dropped when its current phase ends,
       whatever the phase, and the memory clear follows. If the write finds
       the load phase running, the load ends, ``BLOCKS`` counts it and
       ``TAP_PEAK`` shows its peak, but ``taps_valid`` stays 0, so its taps
       are never used, and the clear zeroes them. A page swap that still
       waits for its slot is cancelled.
   * - A write of ``DELAY`` during a divide phase
     - The check that ends before the phase ends takes no decision. If it
       fails, ``IRQ_STATUS.check_fail`` is still set.
   * - A write of ``DELAY`` during the memory clear
     - Applied at once, and a full clear follows the one in progress.
   * - A write of ``DELAY`` while a test runs or waits to start
     - Applied at once. The clear after the test serves it, so one clear
       follows the test.
   * - ``bist_start`` after a write of ``DELAY``, before its clear has
       started
     - Accepted. The test runs when the current phase has ended, and one
       clear follows it.
   * - A write of ``DC_SHIFT`` and a slot
     - The slot in progress or the next one takes the new value first
       (either).
   * - Two writes to one register
     - The later one wins, in the SPI register and in the core's copy.
   * - A write while ``core_reset`` is asserted
     - Applied, and in use when the core leaves reset. A ``DELAY`` write
       asks for no clear of its own, because the core clears its memories
       as it leaves reset.
   * - A command while ``core_reset`` is asserted
     - Dropped. It is not held until the release.
   * - A tap load and the page swap
     - The swap takes effect at the first slot start after the last tap
       write of the load, in every lane in the same slot, so no slot uses a
       mix of old and new taps. The next load writes the page that went out
       of use, and cannot start before the swap, since a whole capture lies
       between. If no slot starts (``conv_reset``, ``adc_clk`` stopped),
       the swap waits, and so does the next capture.
   * - ``bist_start`` while tracking
     - The mute, the minimum gain and ``taps_valid`` at 0 take effect at
       once. The block in progress is dropped when its current phase
       ends, whatever the phase, so no tap load follows. A page swap that
       still waits for its slot is cancelled. The test then starts, and the
       memory clear follows it.
   * - ``bist_start`` during a divide phase
     - The check that ends before the phase ends takes no decision. If it
       fails, ``IRQ_STATUS.check_fail`` is still set.
   * - ``bist_start`` during the memory clear
     - Accepted. The test starts when the clear has ended, and a full clear
       follows it.
   * - ``bist_start`` while a test runs or waits for its phase to end
     - Ignored. One test runs and one clear follows it.
   * - ``bist_start`` and ``unmute`` in one write
     - The test starts and the unmute is ignored.
   * - ``unmute`` from ``bist_start`` to the end of the memory clear after
       the test, from a ``DELAY`` write to the end of the clear after it, or
       during any memory clear
     - Ignored. It is not held until they end.
   * - ``unmute`` while not muted
     - Ignored. The gain stays as it is.
   * - ``unmute`` and a check that mutes, in the same core cycle
     - The transmitter is muted, and ``mute_event`` is set.
   * - ``track_en`` cleared during a block
     - The block finishes, a normal block with its load, and a warm-up
       block or one in which no bin counts after its divide. No new block
       starts.
   * - ``core_reset`` during the memory test
     - The test stops, ``BIST_FAIL`` and ``bist_done`` read 0, and no
       ``bist_done`` interrupt is raised.
   * - ``check_fail``, ``mute_event`` or ``bist_done`` in the core cycle in
       which ``core_reset`` asserts
     - The bit of ``IRQ_STATUS`` is set or not (either).
   * - ``conv_reset`` during a block
     - The block waits and then goes on with the pairs after the release.
   * - A stall of ``clk`` and ADC traffic
     - Pairs that the DAC side reads before the core has written them go out
       as zero and set ``STATUS.underrun``. From the second slot after
       ``clk`` returns, with two or more pairs waiting, the core takes the
       newest pair and drops the others (section Converter ports).
   * - A read of ``SLOT_MIN`` and a slot start in its snapshot cycle
     - The interval ending at that slot start is counted in the next period,
       not in the value read.
