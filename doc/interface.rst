Ports and registers
===================

Petunia-ICS sits between the receive ADC and the transmit DAC of a DVB-T gap
filler. It takes 12-bit I/Q sample pairs at 9.14 Msps, subtracts its estimate
of the transmit antenna's coupling, applies the output gain and sends the
result to the DAC exactly six sample periods later. You configure it through
an SPI register file and watch it on two status pins, ``mute`` and ``irq``.
What the datapath computes, bit for bit, is given in the design specification
(section Arithmetic of the design specification). This guide gives what you see at the pins
and registers, and the outcome wherever two requests meet.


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
     - ``adc_clk``, rising
     - input 50 ns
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
functional mode ``scan_out`` carries the last flop of each chain and has no
defined value.


Converter ports
---------------

The ADC presents one pair every period of ``adc_clk``. The chip samples
``adc_data`` as I at a rising edge and as Q at the falling edge that follows.
The output for that pair leaves on ``dac_data`` with its I launched at the
sixth rising edge of ``adc_clk`` after the one that sampled the input I, and
its Q at the falling edge that follows. This latency of six sample periods is
the same after every reset, so the taps stay valid across resets. The limit is
seven.

The core processes one pair every 13 core cycles (9.23 Msps), which is
faster than the ADC. If the core has not written a pair's output by the time
the DAC side reads it, for example because ``clk`` stopped, the DAC sends zero
for that pair and ``STATUS.underrun`` is set. No underrun is flagged for the
reads that follow a reset.

While muted, the chip sends zero on ``dac_data`` and ``mute`` is 1. The
converter side keeps running while muted, so the ADC is still sampled and
``LEVEL`` is still updated.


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
     - address bits 6 to 0
   * - 9 to 16
     - data bits 15 to 8
     - turnaround byte, ``spi_mosi`` ignored. The core takes its snapshot,
       and data bit 15 is launched on ``spi_miso`` at edge 16
   * - 17 to 24
     - data bits 7 to 0, the register is written at edge 24
     - the master samples data bits 15 to 8
   * - 25 to 32
     - none
     - the master samples data bits 7 to 0

A frame is one command. Edges after the last bit of the frame are ignored
until ``spi_cs_n`` rises, and ``spi_miso`` is 0 outside the 16 data bits of a
read. Keep ``spi_cs_n`` high for at least 100 ns between frames.

``spi_cs_n`` high clears the bit counter and frame state at once, without a
clock edge, and leaves every register as it is. So you can abort a frame at
any point. A write frame cut before edge 24 writes nothing. A read frame cut
before edge 8 has no effect. A read frame that reached edge 8 has its snapshot
taken even if it is cut afterwards, which matters only for ``SLOT_MIN``.

After ``rst_n`` rises the SPI logic needs two rising edges of ``spi_sclk`` to
leave reset. Send one dummy byte (``spi_cs_n`` low, eight edges with
``spi_mosi`` at 0, then ``spi_cs_n`` high) before the first frame. The frame
after the dummy byte is accepted in full.

Writes to a read-only or unknown address are ignored. Reads of an unknown
address return 0. Unused bits read 0 and ignore writes.

A read of a read-write register returns the value that the SPI side holds,
which is the last value written (after clamping), so a read in the frame right
after a write returns the new value. A write reaches the core's copy of the
register within 5 core cycles after edge 24, by a handshake that crosses once
per write. The field then acts as its row below says.

A read of a snapshot register returns a value that the core captured in one
core cycle, within 5 core cycles after edge 8 of the read frame. All bits of
one register come from that cycle. Two registers read in two frames are two
separate snapshots.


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
     - 0x5049
     - chip identity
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
     - [4:0] bulk delay D in samples, 2 to 17
   * - 0x07
     - ``DC_SHIFT``
     - RW
     - 10
     - [3:0] high-pass shift K, 4 to 15
   * - 0x08
     - ``AVG_SHIFT``
     - RW
     - 2
     - [2:0] averaging shift A, 0 to 7
   * - 0x09
     - ``FLOOR``
     - RW
     - 0x0010
     - [15:0] auto-spectrum floor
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
     - 0x2000
     - [15:0] loop-gain margin, unsigned Q1.15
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
     - [15:0] tap loads since reset
   * - 0x14
     - ``BIST_FAIL``
     - RO snapshot
     - 0
     - [N_LANES+6:0] one fail flag per memory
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
fraction bits, so 0x2000 is 0.25 and 0x6000 is 0.75. How the core uses
``DELAY``, ``DC_SHIFT``, ``AVG_SHIFT``, ``FLOOR`` and the gain fields is given
in the design specification (section Arithmetic of the design specification).

Only the listed bits of a register are written. A ``DELAY`` field value
below 2 stores 2 and one above 17 stores 17, and a ``DC_SHIFT`` field value
below 4 stores 4. Reads return the stored value, and the core uses the
stored value.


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
       not muted. A block starts at a slot boundary. Writing 0 lets the block
       in progress finish and starts no new one.
   * - ``CTRL[1]``
     - ``core_reset``
     - 1 holds the core in reset until you write 0 (section Resets)
   * - ``CTRL[2]``
     - ``conv_reset``
     - 1 holds the sample domain in reset until you write 0
   * - ``CMD[0]``
     - ``unmute``
     - clears the mute and sets ``GAIN_CUR`` to ``GAIN_MIN``, from the first
       slot that starts after the command reaches the core. Ignored while not
       muted, while the memory test or the memory clear runs, and while the
       core is in reset.
   * - ``CMD[1]``
     - ``bist_start``
     - mutes the transmitter and sets ``GAIN_CUR`` to ``GAIN_MIN`` at once,
       runs the memory test when the sequencer's current phase has ended,
       and then the memory clear. The transmitter stays muted
       until you unmute it. Ignored while a test runs and while the core is
       in reset.
   * - ``CMD[2]``
     - ``clear_underrun``
     - clears ``STATUS.underrun``. Ignored while the core is in reset.

A command bit written as 0 does nothing. If one write sets both
``bist_start`` and ``unmute``, the test starts and the unmute is ignored.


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
     - the core's mute state. 1 after every core reset and ``bist_start``,
       and after a check that mutes, until an accepted unmute. It stays 1
       through the memory test and the memory clear.
   * - 1
     - ``taps_valid``
     - 1 from the first tap load after a memory clear. While 0 the
       estimate is zero and the output is the input after the high-pass and
       gain. Cleared by the memory clear, and 0 from the start of a memory
       test.
   * - 2
     - ``tracking``
     - 1 while an estimation block is in progress (``phase`` 2 to 7)
   * - 3
     - ``bist_busy``
     - 1 while the memory test runs
   * - 4
     - ``bist_done``
     - 1 after a memory test ended, until the next ``bist_start`` or core
       reset
   * - 5
     - ``bist_fail``
     - OR of ``BIST_FAIL``, valid while ``bist_done`` is 1
   * - 6
     - ``underrun``
     - 1 after the DAC side missed a pair, until ``CMD.clear_underrun``,
       ``rst_n`` or ``conv_reset``. A ``core_reset`` leaves it as it is.
   * - 7
     - ``standby``
     - 1 while the lanes, transform engine, estimator, monitor and their
       memories have their clocks stopped (section Standby)
   * - 10:8
     - ``phase``
     - sequencer phase: 0 idle, 1 clear, 2 capture, 3 forward transform,
       4 average, 5 divide and check, 6 inverse transform, 7 window and load.
       The memory test shows as 0 with ``bist_busy`` at 1.
   * - 11
     - ``clear_busy``
     - 1 while the memory clear runs (``phase`` 1)

Right after a reset of the core ``STATUS`` reads 0x0901 (muted, clear) for
the 512 core cycles of the memory clear, then 0x0001, and 0x0081 once standby
is reached.

The other snapshot registers hold the following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Register
     - Meaning
   * - ``GAIN_CUR``
     - the gain G in use, G/32. It reads 8 after a core reset and takes the
       value of ``GAIN_MIN`` at an unmute, at a mute and at ``bist_start``.
   * - ``LEVEL``
     - max(abs(I), abs(Q)) of the 12-bit ADC words, peak over the last
       completed group of 1024 pairs, with 2048 read as 2047. It is updated
       at the end of every group, muted or not.
   * - ``TAP_PEAK``
     - for the last loaded taps, the index k of the tap with the largest
       abs(T_I) + abs(T_Q) (the lowest index on a tie), and bits 14 to 7 of
       that sum, or 255 where the sum is 32,768 or more
   * - ``BLOCKS``
     - number of tap loads since the last core reset, modulo 65,536
   * - ``BIST_FAIL``
     - one sticky flag per memory from the last test, bit 0 to N_LANES + 6
       in the order ``CAP_RX_E``, ``CAP_RX_O``, ``CAP_TX_E``, ``CAP_TX_O``,
       ``XSPEC``, ``ASPEC``, ``PREV``, ``TAP0`` to ``TAP<N_LANES-1>``.
       Cleared at ``bist_start`` and by a core reset.
   * - ``UPDATE_CYCLES``
     - core cycles from the last averaging write of the last loaded block to
       the slot start at which its taps came into use, saturating at 65,535
   * - ``SLOT_MIN``
     - the least number of core cycles between two consecutive slot starts
       since the last read of this register, saturating at 255. The read sets
       it back to 255 in its snapshot cycle.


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
     - a loop-gain check fails (its block maximum exceeds the margin)
   * - 1
     - ``mute_event``
     - a loop-gain check mutes the transmitter. A mute by reset or by
       ``bist_start`` does not set it.
   * - 2
     - ``underrun``
     - ``STATUS.underrun`` rises
   * - 3
     - ``bist_done``
     - a memory test ends


Mute and standby
~~~~~~~~~~~~~~~~

``mute`` is the core's mute state registered on ``adc_clk``, and follows it
within three rising edges. It is also 1 at once, without a clock edge, while
any of ``rst_n``, ``core_reset`` or ``conv_reset`` is asserted. The chip comes
out of every core reset muted, and only ``CMD.unmute`` clears the mute.

Once muted, the core keeps its lanes running for D + 13 x N_LANES + 2
further slots, so zeros fill the bulk delay and the lanes' delay line, and
until any block in progress has finished. It then stops the clocks of the
lanes, transform engine, estimator, monitor and every SRAM, and sets
``STATUS.standby``. Only the converter interface, the level detect, the
sequencer's state and the SPI logic stay clocked. An accepted unmute ends
standby before the first slot after it.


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
       byte. The core clears its memories (512 cycles), stays muted and idle,
       and enters standby.
   * - ``core_reset``
     - The core datapath, sequencer, transform engine, estimator, monitor,
       lanes, memory test and both sides of both FIFOs are in reset. ``mute``
       is 1 and ``dac_data`` is 0. ADC pairs are dropped. The SPI port works
       fully. Writes reach the core's copies and are applied. Commands are
       dropped. Snapshots return the reset values of the core's status.
       ``IRQ_STATUS`` and ``irq`` keep working.
     - As after ``rst_n`` for the core. ``GAIN_CUR`` reads 8, ``BLOCKS``,
       ``BIST_FAIL``, ``TAP_PEAK`` and ``UPDATE_CYCLES`` read 0,
       ``SLOT_MIN`` reads 255. Register values
       written before or during the reset are in use. The latency is six
       sample periods again.
   * - ``conv_reset``
     - The sample domain (ADC capture, DAC drive, the ``mute`` and ``irq``
       output registers, the underrun flag) and both sides of both FIFOs are
       in reset. ``mute`` is 1, ``irq`` and ``dac_data`` are 0 and ADC pairs
       are dropped. The core keeps its state but starts no slot, so the
       sequencer waits in its phase. The SPI port and the core's commands
       work.
     - ``mute`` and ``irq`` follow the core again. The block in progress
       goes on with the new pairs. The latency is six sample periods again.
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
it). An
``unmute`` in the first 512 cycles falls in the memory clear and is ignored.
After ``conv_reset`` or ``rst_n``, pairs sampled at the first four rising
edges of ``adc_clk`` after the release may be dropped. Every pair from the
fifth rising edge on is captured and leaves the DAC at the six-period
latency, and until the first captured pair's output is due the DAC sends
zero.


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
   * - ``CMD.clear_underrun`` and a new underrun in the same sample period
     - ``STATUS.underrun`` stays set.
   * - Any snapshot and a change of status in the same core cycle
     - The read shows either the old or the new value of each bit, and all
       bits of the register come from one cycle.
   * - ``GAIN_CUR`` snapshot and the gain step at the end of a check
     - Either the old or the new gain, never a mix.
   * - A write of ``MARGIN``, ``MUTE_TH`` or a gain field and a check
     - A write that reaches the core before the divide phase of a block
       starts is used by that block's check. One that arrives during that
       phase may be used by it or by the next (either).
   * - A write of ``AVG_SHIFT`` or ``FLOOR`` during its phase
     - Each bin uses the value that the core holds when it processes that
       bin, so the later bins of that phase may use the new value.
   * - A write of ``DELAY`` or ``DC_SHIFT`` and a slot
     - The new value is used from the first slot that starts after the
       write reaches the core. The slot in progress keeps the old one.
       Taps estimated with the old D stay in use until the next load, so
       change ``DELAY`` with ``track_en`` at 0 or while muted.
   * - Two writes to one register
     - The later one wins, in the SPI register and in the core's copy.
   * - A write while ``core_reset`` is asserted
     - Applied, and in use when the core leaves reset.
   * - A command while ``core_reset`` is asserted
     - Dropped. It is not held until the release.
   * - A tap load and the page swap
     - The swap takes effect at the first slot start after the last tap
       write of the load, in every lane in the same slot, so no slot uses a
       mix of old and new taps. The next load writes the page that went out
       of use, and cannot start before the swap, since a whole capture lies
       between. If no slot starts (``conv_reset``, ADC clock stopped), the
       load phase waits.
   * - ``bist_start`` while tracking
     - The mute, the minimum gain and ``taps_valid`` at 0 take effect at
       once. The block in progress is abandoned when its current phase
       ends, whatever the phase, so no tap load follows. The test then
       starts, and the memory clear follows it.
   * - ``bist_start`` during the memory clear
     - Accepted. The test starts when the clear has ended, and a full clear
       follows it.
   * - ``bist_start`` while a test runs
     - Ignored.
   * - ``unmute`` while the memory test or the memory clear runs
     - Ignored. It is not held until they end.
   * - ``unmute`` and a check that mutes, in the same core cycle
     - The transmitter is muted.
   * - ``track_en`` cleared during a block
     - The block finishes, with its load. No new block starts.
   * - ``core_reset`` during the memory test
     - The test stops, ``BIST_FAIL`` and ``bist_done`` read 0, and no
       ``bist_done`` interrupt is raised.
   * - ``conv_reset`` during a block
     - The block waits and then goes on with the pairs after the release.
   * - A read of ``SLOT_MIN`` and a slot start in its snapshot cycle
     - The interval ending at that slot start is counted in the next period,
       not in the value read.
