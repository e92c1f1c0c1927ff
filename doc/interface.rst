Quelea-LPC interface
====================

Quelea-LPC takes gate counts from the sensor die on the receive bus, sends classified pulse
records to the acquisition board on the event bus, and is configured by the board's
controller over an SPI slave. Every signal pad is a 3.3 V CMOS pad on ``IOVDD``. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, which always drive.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 17 7 8 14 11 43

   * - port
     - dir
     - width
     - side
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, 120 MHz, and test clock in test mode
   * - ``rst_n``
     - in
     - 1
     - north
     -
     - chip reset, active low, asynchronous
   * - ``spi_sclk``
     - in
     - 1
     - north
     -
     - SPI clock, up to 20 MHz, low when idle
   * - ``spi_cs_n``
     - in
     - 1
     - north
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - north
     - ``spi_sclk``
     - SPI data from the host
   * - ``spi_miso``
     - out
     - 1
     - north
     - ``spi_sclk``
     - SPI data to the host, 0 outside a read
   * - ``scan_en``
     - in
     - 1
     - north
     - ``clk``
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - north
     - ``clk``
     - test mode, 0 in functional use
   * - ``rx_clk``
     - in
     - 1
     - south, at the south-west corner
     -
     - receive clock forwarded by the sensor die, up to 100 MHz
   * - ``rx_valid``
     - in
     - 1
     - south
     - ``rx_clk``
     - beat valid
   * - ``rx_frame``
     - in
     - 1
     - south
     - ``rx_clk``
     - first beat of a frame
   * - ``rx_data[16:0]``
     - in
     - 17
     - south
     - ``rx_clk``
     - receive data, bits 7:0 are the scan inputs in test mode
   * - ``rx_data[35:17]``
     - in
     - 19
     - west
     - ``rx_clk``
     - receive data
   * - ``ev_clk``
     - out
     - 1
     - east, middle
     -
     - event clock, ``clk`` divided by 2, forwarded with the data
   * - ``ev_data[15:0]``
     - out
     - 16
     - east
     - ``ev_clk``
     - event beat, bits 7:0 are the scan outputs in test mode
   * - ``ev_valid``
     - out
     - 1
     - east
     - ``ev_clk``
     - event beat valid

The receive bus turns the south-west corner. The west pads run from the corner upward from
``rx_data[17]`` to ``rx_data[35]``, and the south pads run from the corner eastward with
``rx_clk`` first. The pad order and the supply pads are given in the Quelea-LPC integration
guide, section Pad and bonding list.


Receive bus
-----------

The chip samples ``rx_data``, ``rx_valid`` and ``rx_frame`` on the rising edge of ``rx_clk``.
At the chip pins they may change no earlier than 1.5 ns and must settle no later than 6.5 ns
after a rising edge of ``rx_clk`` at its pin. Input edges are timed as driven by
``sg13g2_buf_4``.

A cycle with ``rx_valid`` low carries no beat, and ``rx_data`` and ``rx_frame`` are ignored in
it. Beat k of a frame (0 to 3,071) carries wells 2k and 2k + 1. A beat waits in the capture
registers until the next rising edge of ``rx_clk`` writes it into the receive FIFO, so
``rx_clk`` may stop only after one more rising edge has followed the last valid beat.

.. list-table:: Beat layout
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - 8:0
     - well 2k, early gate count x0, unsigned
   * - 17:9
     - well 2k, late gate count x1, unsigned
   * - 26:18
     - well 2k + 1, early gate count x0, unsigned
   * - 35:27
     - well 2k + 1, late gate count x1, unsigned

A frame is 3,072 beats. Its first beat has ``rx_frame`` at 1 and the others have it at 0.
Idle cycles may fall anywhere between beats. The chip takes a beat in every cycle of
``rx_clk``, so at 100 MHz gapless frames arrive at 32,552 frames/s (200 M well-samples/s).


Event bus
---------

``ev_clk`` is ``clk`` divided by 2 (60 MHz, 16.667 ns). ``ev_data`` and ``ev_valid`` change
only just after a rising edge of ``ev_clk``, and the board captures them on the next rising
edge. The timing counts from the ``ev_clk`` pin, with an output delay of 7.5 ns maximum and
1.0 ns minimum and 8 pF on every output. Every cycle of ``ev_clk`` with ``ev_valid`` high
carries one beat. ``ev_data`` has no meaning while ``ev_valid`` is low.

A record is five beats in consecutive ``ev_clk`` cycles, and records may follow each other
without a gap. The board finds the header by counting valid beats modulo 5 from the first
valid beat after it releases ``rst_n``. The bus carries at most one record per five ``ev_clk``
cycles, 12 M records/s.

.. list-table:: Record beats
   :header-rows: 1
   :widths: 10 14 18 58

   * - beat
     - bits
     - field
     - content
   * - 0
     - 15:12
     - class
     - centroid 0 to 7, or 15 for rejected
   * - 0
     - 11
     - lane
     - lane that handled the well (the well index modulo 2)
   * - 0
     - 10
     - truncated
     - duration and sums stopped before the pulse ended
   * - 0
     - 9:8
     -
     - 0
   * - 0
     - 7:0
     - sequence
     - record number modulo 256, counting dropped records too
   * - 1
     - 15:13
     -
     - 0
   * - 1
     - 12:0
     - well
     - well index 2k + lane, 0 to 6,143
   * - 2
     - 15:7
     -
     - 0
   * - 2
     - 6:0
     - duration
     - frames counted in the sums, 1 to 127
   * - 3
     - 15:0
     - intensity
     - floor(16 T / duration), T the clamped sum of both gate sums
   * - 4
     - 15:8
     - ratio
     - late gate share in 1/256, 0 to 255
   * - 4
     - 7:0
     - lifetime
     - lifetime code in 1/32 of the gate width, 255 for no decay

The arithmetic of every field is given in the Quelea-LPC specification, section Event queues
and classifier. A record is made for each pulse that ends. The frame in which the signal falls
below the end threshold is not counted. Records of one lane leave in the order in which their
pulses ended, which is frame order and, within a frame, well order. The interleaving of the two
lanes is free.

The sequence number advances once for every record offered to the event transmitter, sent or
dropped, and the first record after ``rst_n`` or a datapath reset has sequence 0. A gap in the
sequence shows records dropped in the chip.


SPI
---

The slave works in SPI mode 0 with the most significant bit first. ``spi_sclk`` is low while
idle. The host drives ``spi_mosi`` and samples ``spi_miso`` on rising edges of ``spi_sclk``.
The chip samples ``spi_mosi`` on rising edges and launches ``spi_miso`` on the rising edge
after the one on which the host sampled the previous bit, which gives the output a whole
period. A frame starts when ``spi_cs_n`` falls, and the edges below are counted from there.

.. list-table:: Frame
   :header-rows: 1
   :widths: 22 39 39

   * - rising edges
     - ``spi_mosi``
     - ``spi_miso`` as sampled by the host
   * - 1
     - rw: 1 write, 0 read
     - 0
   * - 2 to 8
     - address bits 6 to 0
     - 0
   * - 9 to 24, write
     - data bits 15 to 0
     - 0
   * - 9 to 15, read
     - ignored
     - 0
   * - 16, read
     - ignored
     - READY
   * - 17 to 32, read
     - ignored
     - data bits 15 to 0 if READY is 1, else 0
   * - 33 on, read
     - ignored
     - 0

One frame carries one access. Edges after the last one of the frame are ignored until
``spi_cs_n`` rises. A frame that ends early, with ``spi_cs_n`` rising before edge 24 of a
write, writes nothing. ``spi_miso`` is 0 while ``spi_cs_n`` is high and whenever the frame is
not a read.

A write takes effect within five ``clk`` cycles after edge 24. A read returns the register
as it stood in a single ``clk`` cycle between edges 8 and 15, and READY is 1 when the
register file answered in time. With ``clk`` at 20 MHz or more, the register file out of
reset and ``spi_sclk`` at 20 MHz or below, READY is always 1. READY is 0 while the register
file is held in reset or ``clk`` is stopped, and the data bits are then 0. The host must keep
``clk`` running while it sends frames.

.. list-table:: SPI timing
   :header-rows: 1
   :widths: 60 40

   * - rule
     - value
   * - ``spi_sclk`` period
     - 50 ns or more
   * - ``spi_cs_n`` and ``spi_mosi`` at the pins, from the ``spi_sclk`` edge that launches
       them
     - within 40% of the period
   * - ``spi_sclk`` when ``spi_cs_n`` falls
     - low
   * - ``spi_cs_n`` rising against the last falling edge of ``spi_sclk``
     - before or after it
   * - ``spi_miso`` at the host, host wire and setup
     - 40% of the period before the sampling edge
   * - ``spi_cs_n`` high between frames
     - 50 ns or more
   * - ``spi_cs_n`` high while ``rst_n`` is low and after ``rst_n`` rises
     - 200 ns or more after the rise

Register map
~~~~~~~~~~~~

Registers are 16 bits wide at 7-bit addresses. Unused addresses read 0 and ignore writes,
unused bits read 0, and writes to read-only registers are ignored. The reset values below are
loaded by ``rst_n``. A datapath reset changes no register.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 12 46

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x51C2
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - enable, datapath reset, counter clear
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0000
     - sticky error flags and state
   * - 0x03
     - ``FRAME_COUNT``
     - RO
     - 0x0000
     - frames started, fresh or not, wraps at 16 bits
   * - 0x04
     - ``FRAMING_ERRORS``
     - RO
     - 0x0000
     - framing errors, saturates at 0xFFFF
   * - 0x05
     - ``QUEUE0_DROPS``
     - RO
     - 0x0000
     - events of lane 0 dropped at its full queue, saturates
   * - 0x06
     - ``QUEUE1_DROPS``
     - RO
     - 0x0000
     - events of lane 1 dropped at its full queue, saturates
   * - 0x07
     - ``RECORD_DROPS``
     - RO
     - 0x0000
     - records dropped at the full event transmitter, saturates
   * - 0x08
     - ``RECORD_COUNT``
     - RO
     - 0x0000
     - records sent on the event bus, wraps at 16 bits. A record is counted on the ``clk``
       edge that launches its fifth beat
   * - 0x10
     - ``FILTER``
     - RW
     - 0x0056
     - baseline and noise filter shifts
   * - 0x11
     - ``THRESHOLD``
     - RW
     - 0x0810
     - pulse start and end thresholds
   * - 0x12
     - ``INIT_NOISE``
     - RW
     - 0x0028
     - bits 9:0, noise of a fresh word in 1/8 count (40 is 5.0 counts)
   * - 0x13
     - ``HOLDOFF``
     - RW
     - 0x0020
     - bits 7:0, frames after a fresh frame without pulse detection
   * - 0x14
     - ``WEIGHTS``
     - RW
     - 0x0011
     - distance weights
   * - 0x15
     - ``RADIUS``
     - RW
     - 0xFFFF
     - reject radius, compared with the smallest distance divided by 32
   * - 0x16
     - ``CENTROID_EN``
     - RW
     - 0x00FF
     - bits 7:0, bit k enables centroid k
   * - 0x20 to 0x27
     - ``CENTROID0`` to ``CENTROID7``
     - RW
     - 0x0000
     - centroid k at address 0x20 + k

.. list-table:: ``CONTROL``
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - field
     - function
   * - 0
     - ``ENABLE``
     - 1 processes beats from the next frame start on, 0 drops beats. A write that leaves
       ``ENABLE`` at 1 does not restart the frame
   * - 1
     - ``DP_RESET``
     - 1 holds the datapath in reset until written back to 0
   * - 2
     - ``CLEAR_COUNTS``
     - writing 1 clears the counters at 0x03 to 0x08 and ``STATUS`` bits 3:0, reads 0

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - field
     - function
   * - 0
     - ``RX_OVERFLOW``
     - a beat was lost at the full receive FIFO, sticky
   * - 1
     - ``FRAMING``
     - a framing error occurred, sticky
   * - 2
     - ``QUEUE_DROP``
     - an event was dropped at either queue, sticky
   * - 3
     - ``RECORD_DROP``
     - a record was dropped at the event transmitter, sticky
   * - 4
     - ``RUNNING``
     - the dispatch is inside a frame
   * - 5
     - ``DETECTING``
     - the current frame has pulse detection on, 0 while ``RUNNING`` is 0

The receive side keeps its own overflow flag, which only ``rst_n`` or a datapath reset
clears, and sets ``RX_OVERFLOW`` again in every ``clk`` cycle while it stands. A
``CLEAR_COUNTS`` therefore clears ``RX_OVERFLOW`` only once a datapath reset has cleared the
receive side's flag. A datapath reset alone leaves ``RX_OVERFLOW`` set.

.. list-table:: ``FILTER``, ``THRESHOLD``, ``WEIGHTS`` and ``CENTROIDk``
   :header-rows: 1
   :widths: 18 10 18 10 44

   * - register
     - bits
     - field
     - reset
     - function
   * - ``FILTER``
     - 3:0
     - ``BASE_SHIFT``
     - 6
     - baselines follow the residual with weight 2\ :sup:`-BASE_SHIFT` per frame
   * - ``FILTER``
     - 7:4
     - ``NOISE_SHIFT``
     - 5
     - noise follows the absolute residual with weight 2\ :sup:`-NOISE_SHIFT` per frame
   * - ``THRESHOLD``
     - 5:0
     - ``K_ON``
     - 16
     - start threshold in quarters of the noise estimate
   * - ``THRESHOLD``
     - 13:8
     - ``K_OFF``
     - 8
     - end threshold in quarters of the noise estimate
   * - ``WEIGHTS``
     - 3:0
     - ``WI``
     - 1
     - weight of the intensity distance
   * - ``WEIGHTS``
     - 7:4
     - ``WL``
     - 1
     - weight of the lifetime distance
   * - ``CENTROIDk``
     - 15:8
     - ``CI``
     - 0
     - intensity of centroid k in counts per frame
   * - ``CENTROIDk``
     - 7:0
     - ``CL``
     - 0
     - lifetime code of centroid k


Operation
---------

After ``rst_n`` the chip drops every beat, because ``ENABLE`` is 0. Once ``ENABLE`` is set
it waits for the next beat with ``rx_frame`` at 1. That frame is fresh. Every well's state is
set from its sample, with the noise taken from ``INIT_NOISE``, and no pulse can start or end.
The frames after it are numbered 1, 2 and so on, and pulse detection starts in frame
``HOLDOFF`` + 1. ``STATUS.RUNNING`` is 1 from the fresh frame on, and ``STATUS.DETECTING`` is
1 in frames with detection on.

When ``ENABLE`` is cleared, beats are dropped from the next one on. Wells already taken in
finish, and records of the pulses that they close are sent. Pulses still open stay in the
state words and are lost when the next fresh frame overwrites them, without a record. Setting
``ENABLE`` again starts with a fresh frame.

Settings may be changed while the chip runs. A new value is used for every well that enters
the lanes, and every event that enters the classifier, after the write has taken effect. A
well or an event already in flight may be processed with the old value, the new value, or the
old value in one stage and the new in another. A change of ``HOLDOFF`` takes effect no later
than the next frame start.


Resets
------

The chip has three resets. ``rst_n`` resets every domain. The datapath reset
(``CONTROL.DP_RESET``) resets the datapath in the ``clk`` and ``rx_clk`` domains and leaves the
register file and the SPI slave working. ``spi_cs_n`` high resets the SPI shift logic alone.
No reset clears the state words in SRAM, because the first frame after every reset is fresh.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - ``rst_n``
     - datapath reset
     - ``spi_cs_n`` high
   * - minimum length
     - 100 ns low
     - 1 us set
     - 50 ns between frames
   * - clears
     - every register to its reset value, every counter and flag, both FIFO sides, the
       pipelines, queues, records in flight, the SPI slave, the sequence number
     - the receive domain and FIFO, the dispatch, lanes, queues, classifier, event FIFO and
       sequence number, the receive side's overflow flag, and events and records inside
       the core without counting them as drops
     - the SPI shift register and bit count, and with them the frame in progress
   * - keeps
     - the state words in SRAM
     - registers, settings, counters, ``STATUS`` bits 3:0, the SPI slave, the state words
     - everything else
   * - receive bus during
     - beats ignored
     - beats ignored
     - unaffected
   * - event bus during
     - ``ev_valid`` and ``ev_clk`` low, a record in flight is cut at once
     - the record in flight sends its five beats, and so does a record that starts up to one
       ``clk`` cycle after the write takes effect. Then ``ev_valid`` stays low and ``ev_clk``
       runs
     - unaffected
   * - SPI during
     - ``spi_cs_n`` must be high, and a frame sent anyway is ignored with ``spi_miso`` at 0
     - reads and writes are served normally
     - frame ended
   * - after the release
     - ``clk`` domain runs after two ``clk`` edges, ``ev_clk`` starts, first SPI frame 200 ns
       after the rise
     - the dispatch waits for ``rx_frame`` and starts a fresh frame if ``ENABLE`` is 1
     - the next frame starts with a command byte

A pulse that is open when a datapath reset arrives gets no record. A write whose edge 24 has
passed is not undone by ``spi_cs_n`` rising. A read whose command byte is complete has already
requested its register, which has no further effect.

The receive domain leaves reset two rising edges of ``rx_clk`` after the release of ``rst_n``
or of the datapath reset. Beats sampled on the first two rising edges after the release are
always dropped. The beat sampled on the third edge is accepted unless the release falls inside
the setup window of the first edge, and the beat on the fourth edge is always accepted. While
``rx_clk`` is stopped the receive domain stays in reset and the rest of the chip runs on.
Accepted beats are still dropped by the dispatch until a beat with ``rx_frame`` at 1.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - both lanes close a pulse in the same cycle
     - each event enters its own lane's queue, the classifier takes the two in consecutive
       cycles in round-robin order, and both records are sent
   * - an event meets a full queue
     - the event is dropped, the lane's ``QUEUEn_DROPS`` counts it and ``STATUS.QUEUE_DROP``
       is set. If the queue is popped in the same cycle, the push may be taken or dropped. In
       every case each event either becomes a record offered to the event transmitter or is
       counted as a drop.
   * - a record meets a full event transmitter
     - the record is dropped, ``RECORD_DROPS`` counts it, ``STATUS.RECORD_DROP`` is set, and
       the sequence number advances past it
   * - a beat meets a full receive FIFO
     - the beat is dropped and ``STATUS.RX_OVERFLOW`` is set. The frame comes out short or
       long and ends in a framing error, after which a fresh frame follows.
   * - ``rx_frame`` before beat 3,072 (short frame)
     - framing error, and that beat starts a fresh frame
   * - no ``rx_frame`` after beat 3,071 (long frame)
     - framing error, the beat is dropped, and the chip waits for the next ``rx_frame``
   * - a framing error with pulses open
     - the open pulses are lost without a record
   * - ``FRAMING_ERRORS``, ``QUEUEn_DROPS`` or ``RECORD_DROPS`` at 0xFFFF
     - the counter stays at 0xFFFF
   * - ``CLEAR_COUNTS`` in the cycle of a count or of a sticky flag's event
     - the event may be counted or lost
   * - a read of a counter or of ``STATUS`` while it changes
     - the value before or after the change, with all 16 bits from the same ``clk`` cycle
   * - ``DP_RESET`` and ``ENABLE`` written in one frame
     - both take effect in the same ``clk`` cycle
   * - an SPI access during the datapath reset
     - served normally, so the host clears ``DP_RESET`` with an ordinary write
   * - an SPI frame while ``rst_n`` is low
     - ignored, a write is lost and a read returns 0
   * - an SPI read while ``clk`` is stopped or the register file is in reset
     - READY and the data bits are 0, and later reads are not affected
   * - a setting written while the chip runs
     - see Operation
   * - a read and a write of one SRAM bank in one cycle
     - cannot occur, the bank rotation keeps them apart


Test mode
---------

In functional use ``test_mode`` and ``scan_en`` must be held at 0. With ``test_mode`` at 1 the
``clk`` pad clocks every flip-flop, the reset synchronizers pass ``rst_n`` straight through,
and neither ``spi_cs_n`` nor the datapath reset clears anything. The tester holds ``rst_n``
high during shift and drives ``clk`` at up to 20 MHz. With ``scan_en`` at 1 the eight scan
chains shift from ``rx_data[7:0]`` to ``ev_data[7:0]``. The ``ev_clk`` pad carries ``clk`` in
test mode. Every port has 40% of the test period for its input and output delay.

The chains are stitched by the flow after placement, so their order follows the layout. Each
chain runs from its ``rx_data`` pad to the scan output multiplexer of the same ``ev_data`` bit,
which selects the chain while ``test_mode`` is 1. A chain changes clock tree only through a
lockup latch, and no chain ends on the first stage of a synchronizer.

.. list-table:: Scan chains (first placement with scan)
   :header-rows: 1

   * - chain
     - input
     - output
     - flip-flops
     - lockup latches
   * - 0
     - ``rx_data[0]``
     - ``ev_data[0]``
     - 812, receive domain first
     - 1
   * - 1 to 6
     - ``rx_data[1]`` to ``rx_data[6]``
     - ``ev_data[1]`` to ``ev_data[6]``
     - 812, except 811 in chain 4, core domain
     - 0
   * - 7
     - ``rx_data[7]``
     - ``ev_data[7]``
     - 812, core, then SPI, then event output registers
     - 2

A shift loads each chain in as many ``clk`` cycles as it has flip-flops, and the first bit
appears at ``ev_data`` after that many cycles.
