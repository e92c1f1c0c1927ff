Quelea-LPC specification
========================

Quelea-LPC finds and classifies fluorescence pulses for one sensor readout port of a
single-molecule sequencing instrument. Each chip serves a region of 6,144 wells. Once a frame
the sensor die sends two 9-bit gate counts for every well, two wells to a beat, on a 36-bit
source-synchronous bus at 100 MHz. The chip keeps one 64-bit state word per well in SRAM,
tracks the well's two baselines and its noise, and detects the start and the end of each
pulse. A closed pulse is classified by its mean intensity and its lifetime against eight
programmable centroids and leaves the chip as a record of five 16-bit beats on the event bus.
Settings and status are reached through an SPI slave.

The chip is one flat level in IHP SG13G2. The top module ``quelea_chip`` holds the pad ring,
and ``quelea_core`` below it holds the logic and twelve single-port SRAM macros. Ports,
records, registers and reset behaviour are given in the Quelea-LPC interface.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - core clock ``clk``
     - 120 MHz (8.333 ns)
   * - receive clock ``rx_clk``
     - 100 MHz, forwarded by the sensor die
   * - SPI clock ``spi_sclk``
     - 20 MHz
   * - event clock ``ev_clk``
     - 60 MHz, ``clk`` divided by 2, forwarded with the event data
   * - wells per frame
     - 6,144 in 3,072 beats
   * - sustained rate
     - 200 M well-samples/s (32.5 kframes/s)
   * - lanes
     - 2, each busy 5 cycles in 6 at the sustained rate
   * - write-back
     - 6 cycles after the read address is registered (bound 7)
   * - standard cells
     - 32,507 logic cells before scan (trial synthesis)
   * - SRAM
     - 12 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - pads
     - 81 (65 signal, 16 supply) in a 100-lead QFP
   * - core, die
     - 2.15 mm and 2.9 mm square (planned)
   * - power
     - 90 mW at 1.2 V (estimated)


Data flow
---------

``rx_capture`` registers the 38 receive inputs beside their pads on ``rx_clk``. Valid beats
enter ``rx_fifo``, an asynchronous FIFO of 8 entries with Gray-coded pointers, which hands
them to the ``clk`` domain. ``well_dispatch`` pops one beat per cycle whenever the FIFO holds
one, checks the framing, and passes well 2k to lane 0 and well 2k+1 to lane 1 together. Each
``lane`` reads the well's state word from one of its six banks, updates it in two compute
stages and writes it back. A pulse that ends produces an event, which waits in the lane's
``event_queue``. The ``classifier`` takes one event per cycle from the two queues, computes
the record and hands it to ``event_tx``, which sends it as five beats on the event bus.
``spi_slave`` and ``reg_file`` hold the settings and the status counters.

The lanes run in lockstep and never stall. At 100 M beats/s the FIFO delivers a beat in five
of six ``clk`` cycles, and both lanes are busy for the same share. One lane would have
to take both wells of a beat and would reach only 120 MHz / 6,144 = 19.5 kframes/s.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 38 16

   * - unit
     - instance
     - clock
     - function
     - cells, trial synthesis
   * - pads
     - ``quelea_chip``
     -
     - pad wrappers ``pad_in``, ``pad_out``, ``pad_supply``
     - 65 signal pads
   * - receive capture
     - ``u_rx_capture``
     - ``rx_clk``
     - registers the 38 receive inputs at the pads
     - 38
   * - receive FIFO
     - ``u_rx_fifo``
     - ``rx_clk``, ``clk``
     - 8 entries of 37 bits, Gray pointers, overflow flag
     - 1,554
   * - well dispatch
     - ``u_dispatch``
     - ``clk``
     - framing, beat and frame counts, hold-off, lane inputs
     - 277
   * - lane (2)
     - ``u_lane0``, ``u_lane1``
     - ``clk``
     - read, baseline and noise update, detection, accumulation, write-back
     - 2,774 each
   * - bank (12)
     - ``u_bank0_0`` to ``u_bank1_5``
     - ``clk``
     - SRAM wrapper and gated read-data register at the macro pins
     - 142 each
   * - event queue (2)
     - ``u_queue0``, ``u_queue1``
     - ``clk``
     - 8 events per lane
     - 1,578 each
   * - classifier
     - ``u_classifier``
     - ``clk``
     - arbiter, two dividers, lifetime table, eight distances, argmin, reject
     - 15,393
   * - event transmitter
     - ``u_event_tx``
     - ``clk``, ``ev_clk``
     - 16-record FIFO, beat sequencer, output registers, ``ev_clk`` divider
     - 3,408
   * - SPI slave
     - ``u_spi``
     - ``spi_sclk``
     - shift register, command decode, handshakes to the core
     - 185
   * - register file
     - ``u_regs``
     - ``clk``
     - settings, status and counters
     - 1,710
   * - clock and reset
     - ``u_rx_clk_mux``, ``u_spi_clk_mux``, ``u_core_rst``, ``u_rx_rst``
     - all
     - ``clock_mux``, ``clock_gate``, ``reset_sync`` and ``sync_2ff`` wrappers around kit cells
     - 100

The plan gave 30,500 cells before scan. The first synthesis of the whole chip gives 32,507
logic cells without buffers or tie cells (0.554 mm\ :sup:`2`, 6,495 flip-flops), and the
column above gives each unit synthesized alone. The lane count is the sizing parameter
``LANES``, which may be 1 to 3. One lane with its six banks and its queue is 5,204 cells, so
one, two and three lanes give 27,303, 32,507 and 37,711 cells. Two lanes are nearest the
31,000 cells of the requirements, one lane cannot carry the sustained rate, and two lanes give
the twelve macros, so ``LANES`` is 2. No logic is added or removed to meet a count.


Well dispatch
-------------

The dispatch has two states. In WAIT it pops and drops beats until one arrives with
``rx_frame`` set. That beat starts a fresh frame as beat 0, and the dispatch enters RUN. In
RUN it counts the beats of the frame (k, from 0) and checks every new ``rx_frame`` against
the count.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - beat in RUN
     - count k before the beat
     - action
   * - ``rx_frame`` = 0
     - below 3,072
     - beat k of the current frame
   * - ``rx_frame`` = 1
     - 3,072
     - beat 0 of the next frame, read and updated as usual
   * - ``rx_frame`` = 1
     - below 3,072
     - framing error, the beat starts a fresh frame
   * - ``rx_frame`` = 0
     - 3,072
     - framing error, the beat is dropped and the dispatch returns to WAIT

``ENABLE`` at 0 and the datapath reset both hold the dispatch in WAIT. A framing error
increments ``FRAMING_ERRORS`` and sets ``STATUS.FRAMING``. Every frame started, fresh or not,
increments ``FRAME_COUNT``.

A fresh frame is numbered 0, the frames after it 1, 2 and so on, and the number saturates at
255. Pulse detection is on in frame f when f is greater than ``HOLDOFF``. The fresh frame and
the ``HOLDOFF`` frames after it cannot start a pulse. With ``HOLDOFF`` at 255 detection stays
off.

For each beat the dispatch gives both lanes, in the same registered cycle, the issue strobe,
the fresh and detect flags, the lane index j (equal to k), the bank j mod 6, the row j div 6
and the lane's sample: bits 17:0 of the beat for lane 0 and bits 35:18 for lane 1. Bank and
row are kept as counters and need no divider.


Lane pipeline and bank rotation
-------------------------------

Lane l handles wells 2j + l for j from 0 to 3,071. The state word of lane index j is held in
bank j mod 6 of the lane at row j div 6 (0 to 511). The stages below are counted in ``clk``
edges from the loading of the address register.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - stage
     - placed in
   * - E0
     - address register (bank enables, row, read) and sample register
     - lane
   * - E1
     - macro samples the read
     - bank
   * - E2
     - read-data register captures ``A_DOUT``
     - bank, at the macro pins
   * - E3
     - word register loads the OR of the banks' read-data registers
     - lane
   * - E4
     - compute 1: residuals, baselines, noise, thresholds
     - lane
   * - E5
     - compute 2: detection, accumulation, event, write-data register
     - lane
   * - E6
     - macro samples the write
     - bank

The write is issued 6 cycles after the address register is loaded, one cycle inside the bound
of 7, and 5 cycles after the macro has sampled the read. The lane asserts that each write
follows its issue by six cycles.

A bank has a single port, and a read and a write must not reach the same macro in one cycle.
The read that the macros sample together with the write of lane index j belongs to an index
issued five cycles after j. A lane issues at most one index per cycle and consecutive issues
use consecutive banks, so that index lies one to five issues after j, whatever idle cycles
fall between them. Its bank differs from the bank of j by one to five modulo 6, and the two
accesses always fall in different banks. At a read-to-write distance of six edges an index
six issues later could read the bank being written. For this reason compute is held to two
stages and no register may be added on a crossing between the lane and its banks. A frame
has 3,072 issues, a multiple of 6, and the rotation runs on unbroken from one frame into the
next. Because a word is read again only 3,072 issues after its write, no forwarding is needed.

A framing error, a change of ``ENABLE`` or a datapath reset can break the rotation, because
the new frame starts at bank 0 wherever the old one stopped. The frame that follows is
therefore fresh. A fresh frame issues no reads, and the writes still in flight from the cut
frame cannot meet one. Each word of the fresh frame is written from its sample alone, and the
first frame that reads again starts 3,072 issues later. Writes keep their issue order, and
a fresh write lands after any older write to the same word. The bank wrapper asserts that
read and write are never requested in the same cycle.

Each bank's read-data register loads ``A_DOUT`` only in the cycle after its own read and is
cleared in every other cycle. The macro holds its output at the last word read, and without
the clear the OR of a row would mix the words of six wells from the second frame on. The two
banks of a row are combined in the gap between the macro columns, and the lane combines the
three rows in its word register.


State word and lane arithmetic
------------------------------

.. list-table:: State word
   :header-rows: 1
   :widths: 12 10 28 50

   * - bits
     - field
     - format
     - meaning
   * - 11:0
     - b0
     - unsigned, 3 fraction bits
     - early-gate baseline
   * - 23:12
     - b1
     - unsigned, 3 fraction bits
     - late-gate baseline
   * - 33:24
     - n
     - unsigned, 3 fraction bits
     - noise, the mean absolute deviation of the summed residual
   * - 34
     - t
     - flag
     - sums stopped, the record will be flagged truncated
   * - 41:35
     - d
     - unsigned
     - duration in frames, a pulse is open while d is not 0
   * - 52:42
     - s0
     - signed, two's complement
     - early-gate background-subtracted sum, in counts
   * - 63:53
     - s1
     - signed, two's complement
     - late-gate background-subtracted sum, in counts

A sample carries the early gate count x0 in bits 8:0 and the late gate count x1 in bits
17:9. The settings are ``BASE_SHIFT``, ``NOISE_SHIFT``, ``K_ON``, ``K_OFF`` and
``INIT_NOISE``. In a fresh frame nothing is read and the word is written as b0 = 8 x0,
b1 = 8 x1, n = ``INIT_NOISE`` and t, d, s0, s1 all 0. Otherwise the word read is updated
through the quantities below. Every shift of a signed value is arithmetic and rounds toward
minus infinity.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - quantity
     - definition
     - range
   * - r0, r1
     - 8 x0 - b0 and 8 x1 - b1
     - -4,095 to 4,088
   * - rs
     - r0 + r1
     - -8,190 to 8,176
   * - a
     - min(\|rs\|, 1,023)
     - 0 to 1,023
   * - th_on
     - (n x ``K_ON``) >> 2
     - 0 to 16,112
   * - th_off
     - (n x ``K_OFF``) >> 2
     - 0 to 16,112
   * - c0, c1
     - (r0 + 4) >> 3 and (r1 + 4) >> 3, the residual in counts rounded half up
     - -512 to 511
   * - e0, e1
     - r0 >> ``BASE_SHIFT`` and r1 >> ``BASE_SHIFT``, each raised to 1 where it is 0 and the residual is positive
     - -4,095 to 4,088
   * - b0u, b1u
     - b0 + e0 and b1 + e1, clamped to 0 to 4,095
     - 0 to 4,095
   * - nu
     - n + ((a - n) >> ``NOISE_SHIFT``)
     - 0 to 1,023

The comparisons of rs with the thresholds are signed. The thresholds are taken from the noise
in the word read, before this frame's update.

.. list-table::
   :header-rows: 1
   :widths: 22 30 38 10

   * - word read
     - condition
     - word written
     - event
   * - closed (d = 0)
     - detect on and rs > th_on
     - d = 1, s0 = c0, s1 = c1, t = 0, baselines and noise kept
     - none
   * - closed (d = 0)
     - otherwise
     - b0u, b1u, nu, and t, d, s0, s1 stay 0
     - none
   * - open, t = 0
     - rs <= th_off
     - b0u, b1u, nu, and t, d, s0, s1 cleared
     - d, s0, s1, t as read
   * - open, t = 1
     - rs <= th_off, or both r0 >> ``BASE_SHIFT`` and r1 >> ``BASE_SHIFT`` are 0
     - b0 = 8 x0, b1 = 8 x1, nu, and t, d, s0, s1 cleared
     - d, s0, s1, t as read
   * - open, t = 1
     - otherwise
     - b0u, b1u, nu, and t, d, s0, s1 unchanged
     - none
   * - open, t = 0
     - rs > th_off, and d = 127 or s0 + c0 or s1 + c1 outside -1,024 to 1,023
     - t = 1, the rest unchanged
     - none
   * - open, t = 0
     - rs > th_off, otherwise
     - d + 1, s0 + c0, s1 + c1
     - none

The frame in which a pulse ends is not counted in its sums. The end test is inclusive, so a
quiet well whose noise estimate has decayed to zero still closes its pulse when its residual
returns to zero. Baselines and noise are frozen while a pulse is open and t is 0. Duration and
both sums stop together in the first frame in which any of them would leave its range. The
sums and the duration therefore describe the same frames, and the intensity and ratio computed
from them stay exact for those frames. The record carries t as its truncated flag. The sums
are signed, because within a dim pulse one gate can fall below its baseline. Their clamping
to zero is left to the classifier.

A baseline step rounds toward minus infinity, but a positive residual below one step still
moves its baseline up by one eighth. With a constant sample, r0 and r1 of a closed well
therefore each come at least 1 closer to 0 in every frame, and a well whose background
changes by R counts in a gate and stays holds the new background exactly at most 8R frames
later, or 364 frames for any change with ``BASE_SHIFT`` at its reset value (4,095 for any
setting). This holds for a change that opens no pulse, including one that comes during the
``HOLDOFF`` frames or while the noise estimate is still high. The noise estimate then decays
towards 0 by at least 1 a frame, and from then on the well reports each pulse as a well
without the change does.

From the frame after t is set, the baselines and the noise follow the residual as in a closed
well, and the pulse ends when rs falls to th_off or when r0 >> ``BASE_SHIFT`` and
r1 >> ``BASE_SHIFT`` are both 0. Its end writes the baselines from the sample, as a
fresh frame does, because the baselines can then still lie up to 2\ :sup:`BASE_SHIFT` - 1
eighths of a count below a constant sample. A well whose background rises far enough to open
a pulse therefore holds the new background exactly once that pulse ends. Once its noise
estimate, which grows while a large step is tracked, has decayed again, it reports its later
pulses as a well without the rise does. With a constant sample, r0 and r1 each come at least
1 closer to the range 0 to 2\ :sup:`BASE_SHIFT` - 1 in every frame until they lie in it, so
the pulse ends at most 4,096 frames after the frame that sets t (9 frames after it in the
example below).

.. list-table:: Background step under one well (``FILTER`` = 0x0044, ``THRESHOLD`` = 0x0810, ``INIT_NOISE`` = 16, ``HOLDOFF`` = 0)
   :header-rows: 1
   :widths: 16 14 70

   * - frame
     - x0, x1
     - word written, event
   * - 0 (fresh)
     - 20, 25
     - b0 = 160, b1 = 200, n = 16
   * - 4
     - 50, 45
     - rs = 400 > th_on = 52, the pulse opens with n = 13
   * - 37
     - 50, 45
     - d = 34, s0 = 1,020, s1 = 680
   * - 38
     - 50, 45
     - s0 + c0 would reach 1,050, so t = 1
   * - 39 to 46
     - 50, 45
     - b0 = 175 ... 254, b1 = 210 ... 261, n = 37 ... 133, rs stays above th_off
   * - 47
     - 50, 45
     - rs = 245 <= th_off = 266, event d = 34, s0 = 1,020, s1 = 680, t = 1, b0 = 400, b1 = 360
   * - 100 to 102
     - 200, 125
     - a pulse on the new background, event at frame 103 with d = 3, s0 = 450, s1 = 240, t = 0

An event carries the well index 2j + l, d, s0, s1 and t (43 bits). It is valid at E5 and is
pushed into the lane's queue in the same cycle.


Event queues and classifier
---------------------------

Each lane has a queue of 8 events. A push into a full queue is dropped and counted in the
lane's ``QUEUE0_DROPS`` or ``QUEUE1_DROPS``. The classifier's arbiter takes one event per
cycle from the two queues in round-robin order. Events of one lane are classified in their
queue order. Nothing downstream stalls the classifier, because the event transmitter drops
records when it is full. Each of a queue's eight entries sits behind a ``clock_gate`` enabled
by the write into that entry, with ``scan_en`` as the test enable.

.. list-table:: Classifier arithmetic
   :header-rows: 1
   :widths: 18 57 25

   * - quantity
     - definition
     - range
   * - E, L
     - max(s0, 0) and max(s1, 0)
     - 0 to 1,023
   * - T
     - max(s0 + s1, 0)
     - 0 to 2,046
   * - I (intensity)
     - floor(16 T / d), restoring divider with 15 quotient bits
     - 0 to 32,736
   * - q (ratio)
     - 0 when E + L = 0, else min(255, floor(256 L / (E + L))), restoring divider with 9
       quotient bits
     - 0 to 255
   * - LT (lifetime)
     - lifetime table at q
     - 0 to 255
   * - fi, fl
     - min(255, I >> 4) and LT
     - 0 to 255
   * - D\ :sub:`k`
     - ``WI`` (fi - CI\ :sub:`k`)\ :sup:`2` + ``WL`` (fl - CL\ :sub:`k`)\ :sup:`2` for
       k = 0 to 7
     - 21 bits
   * - class
     - the k with the smallest D\ :sub:`k` among the centroids enabled in
       ``CENTROID_EN``, the lowest k on a tie, or 15 when none is enabled or when
       D\ :sub:`min` >> 5 is greater than ``RADIUS``
     - 0 to 7, 15

The lifetime table holds the lifetime in 1/32 of the gate width for two adjacent gates of
equal width and a single exponential decay. Entry 0 is 0. Entries 128 to 255, where the late
gate holds at least as much as the early one, are 255. Every other entry q is
min(255, floor(32 / ln((256 - q) / q) + 0.5)). The table is a generated ROM
(``rtl/lifetime_table.sv``, written by ``model/gen_lifetime_table.py``), and the reference
model computes it from the formula independently.

The classifier pipeline is planned at about 24 stages: the arbiter, the clamps, the two
dividers in parallel at one quotient bit per stage, the table, the distances, a three-level
argmin tree and the reject compare. Each stage's registers sit behind a ``clock_gate``
enabled by that stage's valid bit, with ``scan_en`` as the test enable. A record carries
class, lane, truncated flag, well, duration, intensity, ratio and lifetime (58 bits).


Event transmitter
-----------------

``event_tx`` keeps 16 records in the ``clk`` domain, and the record being sent is one of them
until its fifth beat. A record offered while it is full is
dropped and counted in ``RECORD_DROPS``. An 8-bit sequence number counts every record offered,
dropped or not, and goes into the header beat. The board sees a gap where records were
lost.

The flip-flop ``ev_clk_div_q`` divides ``clk`` by 2. Its output passes through
``u_ev_clk_mux``, whose output clocks the output registers ``ev_data_q`` and ``ev_valid_q``
and drives the ``ev_clk`` pad. The board thus receives the clock that launched the data. The
beat sequencer runs on ``clk`` with a phase enable taken from the divider, and the output
registers load its beat on each rising ``ev_clk`` edge. The transfer from ``clk`` into the
output registers is timed over one ``clk`` period and needs no exception. Hold on this
transfer is checked at both corners, because the ``ev_clk`` branch is late by the divider's
clock-to-output and the mux. A datapath reset lets the record in flight finish its five
beats before the FIFO is cleared.


SPI slave and register file
---------------------------

The SPI slave shifts on ``spi_sclk`` and exchanges two toggle handshakes with the register
file. For a write, the slave holds the address and the data word and toggles a write request,
which reaches ``clk`` through a ``sync_2ff``. The register file writes the held word when it
sees the toggle, about three ``clk`` cycles later. Address and data stay held until the
command byte of the next frame is complete, at least 450 ns later.

For a read, the slave toggles a read request after the command byte. The register file
captures the addressed register into a held word and toggles an acknowledge back, which the
slave samples through two ``spi_sclk`` flip-flops. Only after the acknowledge does the slave
load its shift register from the held word, which is stable by then. Whether the
acknowledge arrived in time is sent to the host as the READY bit. The frame format and the
register map are given in the Quelea-LPC interface.

The settings registers sit behind one ``clock_gate``, enabled by a pending write, and the
counters behind another, enabled by any event that can move a counter. Both gates are also
open while the core reset is asserted, as the free clock was, so that a reset held from
power-up still reaches their registers through the clock.


Clocking and modes
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 14 14 36

   * - clock
     - source
     - func
     - shift
     - clocks
   * - ``clk``
     - pad ``clk``, north
     - 8.333 ns
     - 50 ns
     - core, lanes, banks, classifier, register file
   * - ``rx_clk``
     - pad ``rx_clk``, south-west corner
     - 10 ns
     - ``clk`` through ``u_rx_clk_mux``
     - receive capture, FIFO write side
   * - ``spi_sclk``
     - pad ``spi_sclk``, north
     - 50 ns
     - ``clk`` through ``u_spi_clk_mux``
     - SPI slave. ``spi_sclk`` is low when ``spi_cs_n`` falls and rises only while it is low
   * - ``ev_clk``
     - ``ev_clk_div_q`` through ``u_ev_clk_mux``, pad ``ev_clk``, east
     - 16.667 ns
     - ``clk`` through ``u_ev_clk_mux``
     - event output registers, forwarded to the board

The sources of ``clk``, ``rx_clk`` and ``spi_sclk`` are asynchronous to each other.
``ev_clk`` is generated from ``clk``. Setup uncertainty is 3% of each period (0.25 ns on
``clk``, 0.30 ns on ``rx_clk``, 0.5 ns on ``ev_clk``, 1.5 ns on ``spi_sclk`` and on ``clk`` in
shift), and hold uncertainty is 0.05 ns. Cells and nets are derated by 5% early and late.
Port budgets count from the clock pin of their interface.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 22 66

   * - mode
     - case analysis
     - timing
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - all four clocks at their functional periods
   * - shift
     - ``test_mode`` = 1, ``scan_en`` timed as an input
     - ``clk`` at 20 MHz drives every domain, the scan data checks and the resets are timed,
       every port 40% of the test period in and out

Capture is not a mode of its own. With ``scan_en`` held at 1 the timer would still check the
functional data inputs of the scan flip-flops, so ``shift`` switches those checks off, as
``func`` does the scan data checks. The functional paths are timed in ``func`` only, at the
functional clocks, and a capture pulse at 20 MHz has more time than those. Hold of capture paths
from the inputs is not timed, so a tester must hold its inputs steady around the capture
pulse. Inside the chip, the receive FIFO's write side and the SPI slave are clocked in test
mode from the clock muxes' inputs, ahead of the balanced tree of ``clk``, and they launch into
``clk`` registers that capture late. This hold is timed in no mode (``func`` declares the
crossings false, ``shift`` switches the functional data checks off), so the tester must mask
the captured value of these flip-flops:

.. list-table:: Capture flip-flops to mask in test mode
   :header-rows: 1
   :widths: 62 14 24

   * - flip-flops
     - bits
     - launched by
   * - ``u_core.u_rx_fifo.data_q``, the FIFO read-data register
     - 37
     - FIFO words
   * - first stages of ``u_core.u_rx_fifo.g_sync[*].u_wr_gray_sync``
     - 4
     - write pointer
   * - first stage of ``u_core.u_rx_overflow_sync``
     - 1
     - overflow flag
   * - first stages of ``u_core.u_regs.u_write_sync`` and ``u_core.u_regs.u_read_sync``
     - 2
     - SPI request toggles
   * - ``u_core.u_regs.write_addr_q``, ``read_addr_q`` and ``write_data_q``
     - 7, 7, 16
     - SPI address and data words

In test mode the three clock muxes give the receive domain, the SPI domain and the event
output registers the ``clk`` pad. All flip-flops are then on scan chains clocked from one
pad. The event output registers are switched after the divider, because a chain through them
would otherwise shift at half rate on a clock made by a flip-flop of the chain. There are
eight chains, with scan inputs on ``rx_data[7:0]`` and scan outputs on ``ev_data[7:0]``.
While ``test_mode`` is 1, a mux in ``quelea_core`` selects the chain outputs onto
``ev_data[7:0]``. Lockup latches sit where a chain passes between clock trees, and no chain
ends on the first stage of a synchronizer.

The clock tree of ``clk`` has its root at the north pad. It reaches the band through the gap
between the macro columns, and the macros' clock pins are tapped about 0.7 ns ahead of the
registers (see Timing budgets). The ``rx_clk`` tree starts at the south-west corner and runs
along the west and south strips. The ``spi_sclk`` tree is local to the SPI slave. Within
each clock domain, the scan order walks the flip-flops behind each clock gate as a group of
their own, so that a shift path joins two flip-flops of one branch of the tree.


Clock tree
----------

The tree of ``clk`` is built by the flow's own script from the placed flip-flops. It is
balanced by construction, and the remaining differences are matched with delay buffers by
placement estimates against the figures below, which are the plan's own. No branch crosses
a macro: every wire runs along a free row or down the gap between the macro columns. The
placement estimate gives every clock wire one resistance per micron, while the router puts
long wires on the upper layers, so long nets extract faster than estimated. The trunks get
repeaters every 400 um, and the tree is balanced once more on the routed database with its
extracted parasitics (Balancing on the routed database).

.. list-table:: Clock plan
   :header-rows: 1
   :widths: 38 22 40

   * - item
     - value
     - reason
   * - loads per clock net
     - at most 8
     - the standard cells' ``default_max_fanout`` in the kit's Liberty, which sign-off
       applies to clock nets too
   * - clock pin slew, typical corner
     - at most 0.150 ns
     - sign-off's clock check. At the slow corner, where the same tree gives about 0.2 ns,
       a scan flip-flop's clock-to-output grows by 0.034 ns from a 0.1 to a 0.17 ns edge and
       its setup falls by 0.015 ns, so the edge costs about 0.02 ns of the period.
   * - buffer of a net
     - the smallest of ``sg13g2_buf_2``, ``buf_4``, ``buf_8`` and ``buf_16`` for up to 40,
       80 and 160 fF and above
     - each gives an output edge of about 0.1 ns at the typical corner at that load, and
       ``buf_16`` costs eight times the internal energy of ``buf_2`` per edge
   * - spread over all registers of ``clk``, routed and extracted, slow corner
     - at most 0.35 ns
     - about 4% of the period, which a register-to-register path loses at most from its setup
       slack. At the fast corner the spread is under half of it (0.139 ns in r23), near a scan
       flip-flop's clock-to-output of 0.17 ns less the hold uncertainty, so most shift paths
       inside one branch need no hold cell.
   * - registers behind clock gates against the plain ones, every corner
     - mean within 0.10 ns
     - as the port budgets count from the mean arrival
   * - sram clock pins ahead of the mean of all registers, slow corner
     - 0.5 to 0.9 ns, aimed at 0.70 ns when the tree is built and at 0.68 to 0.80 ns on the
       routed database
     - the macro clock advance (see Timing budgets), with 0.05 ns kept to either end. The
       routed aim stands above the middle, since the srams' data inputs are the first to
       miss hold at the fast corner when the lead is short.

The registers are grouped by free row: the band is one group, and each channel and edge strip
is split at the gap into a west and an east group. Each group gets a tree whose leaves and the
level above take eight loads, split by place into halves of equal count, and whose upper
levels take four, each buffer at the point whose farthest branch is shortest. A channel's
tree hangs from a buffer at its mouth in the gap. Each clock gate stands beside the top
buffer of its own registers' tree, and the gates form one more tree. A hub where the gap
meets the middle of the band drives the band's tree and one distributor in the gap for the
rows on either side. The srams' branches run from a hub in the band down the gap to a buffer
at each pair of pins in a row, and from there along the row to a buffer at each pin.

The matching aims every group of up to 256 registers (the second level of a big tree, the top
of a small one) at the mean arrival of the latest group, and each sram at 0.70 ns ahead of
all registers, with delay buffers ahead of the group's buffer or the sram's pin buffer. Delay
goes ahead of the root when the srams cannot lead by enough. The inputs of the clock muxes keep
their own latency, so that in test mode the receive and SPI domains are not clocked later than
needed. The receive, SPI and event trees are built by OpenROAD's tree builder under their
pinned sources.

Balancing on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups' own trees extract up to 0.3 ns off their placement estimate, so the estimate
alone cannot hold the spread. Before the timing repairs of the ECO stage, two rounds of
balancing run on the routed database, and a third that normally finds nothing to do. Each
round extracts the parasitics, times every
register of ``clk`` at the slow corner, and sets a window of 0.22 ns under the latest
register. Where the srams would then lead the registers' mean by less than 0.68 ns, the
window moves up to centre them on 0.74 ns. Chains of delay cells (``sg13g2_buf_1``, about
0.09 ns each at the slow corner) go ahead of the highest tree buffer whose registers all fit
the window, or ahead of a register's own clock pin where its net also drives an sram, a clock
mux or the reset synchronizer, and an sram that leads by more than 0.80 ns gets a chain ahead
of its own buffer. The cell next to a buffer of large input capacitance is ``buf_2`` or
``buf_4``, because ``buf_1`` driving a ``buf_16`` took 0.23 ns instead of 0.09 ns (r21). The
touched nets are then rerouted. No register is moved later than the latest one, so the spread
can only shrink, and each round corrects what the previous round's routing moved. A round
adds nothing when the spread is within 0.28 ns and every lead within 0.68 to 0.80 ns.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 30 16 16 38

   * - signal
     - from
     - to
     - scheme
   * - FIFO write pointer
     - ``rx_clk``
     - ``clk``
     - Gray code, ``sync_2ff`` per bit
   * - FIFO read pointer
     - ``clk``
     - ``rx_clk``
     - Gray code, ``sync_2ff`` per bit
   * - FIFO data
     - ``rx_clk``
     - ``clk``
     - entry written before the pointer that exposes it
   * - receive overflow flag
     - ``rx_clk``
     - ``clk``
     - sticky level, ``sync_2ff``
   * - SPI write and read requests
     - ``spi_sclk``
     - ``clk``
     - toggle, ``sync_2ff``, held address and data
   * - SPI read acknowledge
     - ``clk``
     - ``spi_sclk``
     - toggle, two flip-flops, held read word
   * - datapath reset to the receive domain
     - ``clk``
     - ``rx_clk``
     - asynchronous clear of ``u_rx_rst``, released through its two stages
   * - ``rst_n``
     - pad
     - all
     - asynchronous assertion, released by ``u_core_rst`` and ``u_rx_rst``, and in the SPI
       domain while ``spi_sclk`` is idle


Resets
------

``rst_n`` asserts asynchronously in every domain. The ``clk`` domain releases it through
``u_core_rst`` and the ``rx_clk`` domain through ``u_rx_rst``, each after two edges of its
clock. The SPI domain has no synchronizer, because ``spi_sclk`` rises only inside a frame and
a synchronizer would release on the first two edges of the next frame and lose its first two
bits. Its shift and bit-count logic is cleared while ``rst_n`` is low or ``spi_cs_n`` is
high, and its handshake flip-flops while ``rst_n`` is low. Both are released while
``spi_sclk`` is idle, because ``spi_cs_n`` must stay high from the assertion of ``rst_n``
until 200 ns after its release. The constraints time ``rst_n`` and ``spi_cs_n`` against
``spi_sclk`` for recovery and removal.

The datapath reset is bit ``DP_RESET`` of ``CONTROL``, gated by ``test_mode``. It is a
synchronous clear of the ``clk``-domain datapath: the FIFO read side, the dispatch, the
lanes, the banks' read-data registers, the queues, the classifier and the event transmitter.
It reaches the ``rx_clk`` domain through the asynchronous clear of ``u_rx_rst`` (``rst_n``
and not ``DP_RESET``), so both FIFO pointers and their synchronizers clear together even while
``rx_clk`` is stopped. It does not reset the register file or the SPI slave. The host clears
the bit with an ordinary write, and the settings survive. The state words in SRAM are not
cleared by any reset, because the frame after a reset is fresh.

.. list-table:: Minimum lengths
   :header-rows: 1
   :widths: 30 14 56

   * - reset
     - minimum
     - what the length has to cover
   * - ``rst_n`` low
     - 100 ns
     - assertion is asynchronous and both ends of each handshake clear together, and no
       clock edge is needed. The length covers the reset network and the flip-flops'
       minimum reset pulse, a few nanoseconds at the slow corner, with margin for a slow
       board edge.
   * - ``spi_cs_n`` high after ``rst_n`` rises
     - 200 ns
     - the release of ``u_core_rst`` (two ``clk`` cycles, 16.7 ns) before the first frame,
       and recovery of the SPI flip-flops, with margin. It is four ``spi_sclk`` periods.
   * - ``DP_RESET`` set
     - 1 us
     - one ``clk`` cycle of synchronous clear in every unit, and up to ten ``clk`` cycles for
       the record in flight to leave before ``event_tx`` clears. The receive domain clears
       at once. Two SPI writes are at least 1.2 us apart, and setting and clearing the bit
       by two writes meets the minimum.
   * - ``spi_cs_n`` high between frames
     - 50 ns
     - the asynchronous clear of the shift logic and its recovery before the next frame's
       first edge.

In test mode the reset synchronizers pass ``rst_n`` straight through, and the ``spi_cs_n``
clear and the datapath reset are blocked, so that shifting a chain never clears a domain. The
tester holds ``rst_n`` high during shift.

The receive domain then runs on ``clk`` and is held in reset by ``rst_n`` alone. Raising
``test_mode`` releases it at once, also while ``DP_RESET`` is set or when ``rx_clk`` has not
run since ``rst_n`` rose, and the first rising ``clk`` edge after that samples the receive pins.
With ``ENABLE`` set, a beat with ``rx_frame`` taken at that edge starts a frame and is counted
in ``FRAME_COUNT``, as in functional use. Lowering ``test_mode`` while ``DP_RESET`` is set
clears the datapath again.


Memories
--------

Each bank holds one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um) behind
``sram_512x64``, as ``u_bank<lane>_<bank>/u_sram/u_macro``. The wrapper connects ``A_MEN``,
``A_WEN`` and ``A_REN`` to the enable, write and read strobes, ties ``A_DLY`` to 1 and
``A_BM`` to all ones, and ties every BIST input, ``A_BIST_CLK`` included, to 0. The bank
selects the read or the write row onto ``A_ADDR``.

At the slow corner the macro's clock-to-output is 6.48 ns, its setup is up to 1.2 ns and its
hold on ``A_DIN`` is about 1.05 ns. The read-data register is therefore placed at the macro
pins, and the macros are clocked ahead of the registers to pay the hold. Figures taken from
the SRAM Liberty are the kit's own model of the macro and are estimates until the layout
is timed.


Floorplan
---------

Utilization is the area of standard cells and macros over the core area, as OpenROAD and the
sign-off command report it. The core was sized square at 52% for the netlist of release
1.1, with scan flip-flops, and is held at that size (582 rows) with the die, pads and macros.
The clock gates added for release 1.2 made the netlist smaller, so it now fills slightly less.

.. list-table:: Core and die
   :header-rows: 1
   :widths: 60 40

   * - item
     - size
   * - standard cells with scan (planned)
     - 0.60 mm\ :sup:`2`
   * - macros, 12 x 784.48 x 191.34 um
     - 1.80 mm\ :sup:`2`
   * - cells and macros
     - 2.40 mm\ :sup:`2`
   * - core area at 52%
     - 4.62 mm\ :sup:`2`
   * - core side
     - 2.15 mm
   * - power ring gap, each side
     - 58 um
   * - pad depth, each side
     - 180 um
   * - bond pad and seal-ring offset, each side
     - 140 um
   * - die side, 2,150 + 2 x (58 + 180 + 140) um
     - 2.91 mm

The first synthesis sets the exact cell area and with it the core side. With each lane's
registers kept apart it gives a core of 2,199.84 x 2,199.96 um, and the 58 um ring gap keeps
the die at 2,956 um, inside the outline limit of 8.74 mm\ :sup:`2`. A pad row runs
between the 180 um corner cells and is 2,956 - 2 x (140 + 180) = 2,316 um long. Pads are
80 um wide, and the pads of a side are spread evenly along its row.

.. list-table:: Pad rows
   :header-rows: 1
   :widths: 15 25 20 20 20

   * - edge
     - signals
     - pads
     - used, um
     - spare, um
   * - south
     - receive, ``rx_clk``
     - 24
     - 1,920
     - 396
   * - west
     - receive
     - 23
     - 1,840
     - 476
   * - east
     - event
     - 22
     - 1,760
     - 556
   * - north
     - clock, reset, SPI, test
     - 12
     - 960
     - 1,356

Every edge holds one ``VDD``, one ``VSS``, one ``IOVDD`` and one ``IOVSS`` pad. The fullest
row would fit a die of 1,920 + 2 x 320 = 2,560 um. The die size is set by the core and not
by the pads.

A central band runs west to east in the order of the data flow: FIFO and dispatch, the two
lanes, the queues, the classifier and the event transmitter. Lane 0 takes the north half of
the band and lane 1 the south half. Lane 0's six banks stand in three rows above the band
(N1 to N3) and lane 1's in three rows below it (S1 to S3), two macros to a row. North macros
are placed R0 and south macros MX, which turns the pin edge of each macro toward the band or
a channel. Row r of a lane holds banks 2r (west) and 2r + 1 (east), and row 0 is next to the
band.

.. list-table:: Vertical budget, south to north
   :header-rows: 1
   :widths: 60 40

   * - item
     - height, um
   * - south edge strip (40 um) and halo (20 um)
     - 60.00
   * - rows S3, S2, S1, 3 x 191.34
     - 574.02
   * - channels at the pin edges of S3 and S2, 2 x 80
     - 160.00
   * - band
     - 561.96
   * - rows N1, N2, N3, 3 x 191.34
     - 574.02
   * - channels at the pin edges of N2 and N3, 2 x 80
     - 160.00
   * - north edge strip (40 um) and halo (20 um)
     - 60.00
   * - core
     - 2,150.00

.. list-table:: Horizontal budget, west to east
   :header-rows: 1
   :widths: 60 40

   * - item
     - width, um
   * - west side beside the macro stacks
     - 240.52
   * - west macro column
     - 784.48
   * - gap between the columns
     - 100.00
   * - east macro column
     - 784.48
   * - east side beside the macro stacks
     - 240.52
   * - core
     - 2,150.00

Halos are 20 um on each macro side, and an 80 um channel keeps 40 um (ten rows) for the
bank's read-data register, the row OR and repeaters. The channel carries one macro row's
buses, up to about 150 wires in each half, against 380 tracks of Metal3 and Metal5 at the
0.42 um pitch. The gap carries the vertical trunks: the write bus and row enables (about 90
wires) and the combined read data of the two outer rows (128 wires). Its 100 um give 416
tracks of Metal2 and Metal4 at the 0.48 um pitch for these 220 wires. The macro stacks are
centred across the core, and the 240 um on either side hold the receive capture registers on
the west, the event output registers on the east and room for routing around the stacks.
The band is 561.96 um tall. Less the 20 um halos of rows N1 and S1 it offers
1.15 mm\ :sup:`2` of rows, and the about 27,500 cells planned for it (0.54 mm\ :sup:`2`)
fill 47% of them.

.. list-table:: Macro placement, lower-left corner in core coordinates (planned)
   :header-rows: 1
   :widths: 22 10 12 12 22 22

   * - bank
     - row
     - column
     - orient
     - x, um
     - y, um
   * - ``u_bank0_0``
     - N1
     - west
     - R0
     - 240.52
     - 1,355.98
   * - ``u_bank0_1``
     - N1
     - east
     - R0
     - 1,125.00
     - 1,355.98
   * - ``u_bank0_2``
     - N2
     - west
     - R0
     - 240.52
     - 1,627.32
   * - ``u_bank0_3``
     - N2
     - east
     - R0
     - 1,125.00
     - 1,627.32
   * - ``u_bank0_4``
     - N3
     - west
     - R0
     - 240.52
     - 1,898.66
   * - ``u_bank0_5``
     - N3
     - east
     - R0
     - 1,125.00
     - 1,898.66
   * - ``u_bank1_0``
     - S1
     - west
     - MX
     - 240.52
     - 602.68
   * - ``u_bank1_1``
     - S1
     - east
     - MX
     - 1,125.00
     - 602.68
   * - ``u_bank1_2``
     - S2
     - west
     - MX
     - 240.52
     - 331.34
   * - ``u_bank1_3``
     - S2
     - east
     - MX
     - 1,125.00
     - 331.34
   * - ``u_bank1_4``
     - S3
     - west
     - MX
     - 240.52
     - 60.00
   * - ``u_bank1_5``
     - S3
     - east
     - MX
     - 1,125.00
     - 60.00

The floorplan snaps x to the 0.48 um site and puts each pin edge on the 0.42 um track grid,
which moves a macro by less than half a micrometre. The receive capture
registers sit in the strips along the west and south core edges, each beside its pad, and
the event output registers along the east edge. The SPI slave is placed in the north edge
strip below its pads. Signals are routed on Metal1 to Metal5, and the macros
block Metal1 to Metal4. A bus that crosses a macro uses Metal5.

No net can cross a macro row north to south, because Metal2 and Metal4, the vertical layers,
are blocked over the macros and Metal5 runs along the row. A net between the band and a channel
goes round through the gap or the row's end, which global placement does not see. During
global placement each channel is therefore held to 30% density, which leaves room for the bank
read-data registers, the row OR and their repeaters (about 17% of the channel) and keeps the
lanes' logic in the band. Without it, lane 1's base-step logic was split across row S1 from
run r14 on, and its worst path crossed the row three times.


Spare cells
-----------

Spare cells let a logic fix found after the masks are made go in as a change of the metal
layers and vias only. They stand in complete groups, each of which can build on its own the
fixes that this RTL makes likely: a wrong decode or compare, a missing qualifier, a mux select,
a register or two, and a gated clock.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 26 8 66

   * - cell
     - count
     - use
   * - ``sg13g2_nand2_1``
     - 2
     - decode and compare terms, and an AND with an inverter
   * - ``sg13g2_nor2_1``
     - 2
     - qualifiers, and an OR with an inverter
   * - ``sg13g2_inv_1``
     - 2
     - polarity, and with the gates above an AND, an OR or an XOR
   * - ``sg13g2_xnor2_1``
     - 1
     - one bit of an equality compare
   * - ``sg13g2_mux2_1``
     - 1
     - a select, or a register's hold path
   * - ``sg13g2_a21oi_1``
     - 1
     - AND-OR in one stage, the second commonest gate of the netlist
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND in one stage, the commonest gate of the netlist
   * - ``sg13g2_buf_2``
     - 1
     - drives a local net that a fix has loaded
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - an added register: the scan flip-flop with asynchronous reset of the chains, so that it
       can join a chain in metal
   * - ``sg13g2_slgcp_1``
     - 1
     - a gated clock, the RTL's own clock gate with its test enable

A group holds 13 cells with 194.1 um\ :sup:`2` of area and 30 inputs. Every cell has a drive
of 1 or 2, enough for a local net within the group's reach.

The groups are placed where the logic lies. After global placement the logic cells' centres
are covered greedily with 140 um Manhattan radii, a centre whose cells the others cover too is
dropped, and a group is drawn around each centre in two rows. The receive and SPI clock muxes
count at the core edge in front of their pads, where the tree stage pins them. Legalization
moves a group's centre by up to about 15 um where rows are full or narrow, so a logic cell that
then lies more than 144 um from every group's centre gets a group of its own. Logic cells here
are the standard cells other than buffers, delay cells, tie cells, diodes, fill and the spares,
as in sign-off's count. The reach is 150 um: every logic cell of the core must lie within
150 um of a complete group's centre (the mean of its cells' centres), and each cell of a group
within 60 um of that centre, which leaves room for the later legalizations. The band, the gap, the four channels and
the strips along the core's edges all get groups, because the receive capture and event output
registers stand beside their pads along the west, south and east edges. That puts the spare
area above the usual 1 to 3% of the logic cells' area. The run records give the count.

Every spare input is tied through the shared tie cells within their bound of 8 pins and 60 um.
The flip-flop's ``RESET_B`` is tied high (inactive) and every other input low, the flip-flop's
``CLK``, ``D``, ``SCD`` and ``SCE`` and the clock gate's ``CLK``, ``GATE`` and ``SCE`` included.
Outputs are left open, and no spare is on a clock tree or in a scan chain. The gates carry
``dont_touch``, so that no repair removes or resizes them. The flip-flops do not, because the
clock tree builder stops on a register that it may not touch, and the spare check shows on the
final database that every group is still complete.

Spare cells are named ``spare_gNNN_CELL_K`` (group ``NNN``, the cell's name without
``sg13g2_``, and its index in the group). The tie cells made for them are named
``tie_spare_gNNN_K``, and the tie sharing may merge their pins with other tied pins.

A metal-only change takes the nearest complete group, moves the inputs it needs from the tie
net to the logic, and wires the output. The tie cell stays, so the base layers do not change.
A register takes its clock from the nearest leaf net of its domain and joins a chain between
two neighbours by its ``SCD`` and ``Q``, with its ``SCE`` on the chain's enable.


Timing budgets
--------------

The figures below are estimates at the slow corner (1.08 V, 125 C). Flip-flop clock-to-output
is taken as 0.40 ns and flip-flop setup as 0.15 ns. The first full layout pass replaces
them with timed figures.

.. list-table:: SRAM read path, E1 to E2
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - ``clk`` period
     - 8.333
   * - macro clock advance
     - +0.70
   * - macro clock-to-output with 5% late derate (6.48 x 1.05)
     - -6.80
   * - setup uncertainty
     - -0.25
   * - read-data register setup
     - -0.15
   * - left for the pin-to-register wire and clock skew
     - 1.83

Without the advance 1.13 ns would be left, which is why the register is placed at the pins.

.. list-table:: Macro clock advance
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - ``A_DIN`` hold at the slow corner
     - 1.05
   * - hold uncertainty
     - 0.05
   * - launching flip-flop and short wire
     - -0.35
   * - shortfall per macro input without the advance
     - 0.75
   * - macro clock advance
     - -0.70
   * - shortfall with the advance
     - 0.05

Without the advance, each of the 912 clocked macro inputs (76 per macro) would need about
0.75 ns of delay cells. At the fast corner the hold is 0.41 ns and the advance leaves no
shortfall. The advance adds to the read path and is paid by the crossings into the macros.

.. list-table:: Crossings between lanes and banks
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - lane to macro (E0 to E1, E5 to E6), ns
     - bank to lane (E2 to E3), ns
   * - ``clk`` period
     - 8.333
     - 8.333
   * - setup uncertainty
     - -0.25
     - -0.25
   * - launch clock-to-output
     - -0.40
     - -0.40
   * - capture setup
     - -1.20 (macro)
     - -0.15
   * - macro clock advance
     - -0.70
     -
   * - left for wire, repeaters, OR gates and skew
     - 5.78
     - 7.53

The longest crossing runs from the lane in the band to the gap, up to the channel of row N3 or
S3 (about 0.55 mm) and out to the far end of a macro (about 0.8 mm), some 1.5 mm in all. With
repeaters on Metal3 and Metal5 it is expected to take well under the time left, and the bus
plan records the figure. No pipeline station may be added (see Lane pipeline and bank
rotation).

.. list-table:: Receive capture window
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - ``rx_clk`` period
     - 10.0
   * - latest data at the pins after the ``rx_clk`` edge (input delay max)
     - 6.5
   * - data held at the pins after the next edge (input delay min)
     - 1.5
   * - setup uncertainty
     - 0.30
   * - hold uncertainty
     - 0.05
   * - left for setup: data wire and register setup less the ``rx_clk`` tree
     - 3.20
   * - left for hold: ``rx_clk`` tree and register hold less the data wire
     - 1.45

The data pads and the ``rx_clk`` pad are the same cell, and their delays cancel to first order.
The ``rx_clk`` tree spans about 1.9 mm of the west edge and 1.9 mm of the south edge from its
corner, and it must stay below about 1.3 ns of insertion to hold the captures. Where it cannot,
delay is added on the data side, which the setup side can pay.

The output buses are launched on the clock that is forwarded or sampled with them. Event data
leaves on the rising ``ev_clk`` edge and is captured on the next one, 16.667 ns later.
``spi_miso`` leaves on the rising ``spi_sclk`` edge after the one on which the host sampled
the previous bit. A launch on the falling edge would leave 3.5 ns against about 5.5 ns of input
pad, clock, flip-flop and 8 pF output pad at the slow corner.


Data transition limit
~~~~~~~~~~~~~~~~~~~~~

Every pin of both modes is held to a transition of at most 1.0 ns at every corner, an eighth
of the 8.333 ns period. The Liberty's own limit is 2.5 ns, the last point of its delay tables,
and its setup and hold tables step from 0.52 to 1.26 ns, so an edge between them is timed by
interpolation. At the slow corner a two-input NAND with 23 fF of load takes about 0.2 ns
longer behind a 1.5 ns edge than behind a 0.5 ns one, and a weak driver's edge on a long wire
moves the most between the global routes' estimate and extraction. The limit is held from
placement on, so that the placement and global-route repairs buffer long wires and the ECO
finds nothing to add.

The output pads drive the board's 8 pF, which sets the edge at their pins, bond pads and ports
(2.3 to 3.1 ns at the slow corner) within the pads' delay tables. These board-facing nodes are
the only pins left out. The SDC therefore states the limit by clock: ``func`` holds the data of
``clk`` and ``rx_clk`` to 1.0 ns, which covers the core and the receive side, and sign-off
judges it. A limit on the whole design would also reach the ports, which sign-off judges at the
bond pads' pins and cannot exempt. The SPI and event output registers and every net of
``shift`` (the scan enable tree and the chain links) are held to the same 1.0 ns by the flow,
which adds the limit to the whole design when it reads either SDC, and by ``make
transition-check`` on the final database at each corner in both modes.


Power
-----

``VDD`` is 1.2 V (1.08 V at the slow corner) and ``IOVDD`` is 3.3 V.

.. list-table:: Power estimate
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - mW
     - mA at 1.2 V
   * - 12 macros, 2 accesses per 6 cycles each at 120 MHz (480 M accesses/s) at up to
       91 pJ per access
     - 44
     - 37
   * - standard cells and clock trees, allowance
     - 46
     - 38
   * - total
     - 90
     - 75

The macro energy is the largest per-clock figure in the typical-corner Liberty. At the
sustained rate with separate read (69 pJ) and write (80 pJ) energies the macros take about
30 mW, and 44 mW is a bound. The power check on the routed layout with the workload's activity
replaces this estimate.

The four ``VDD`` and four ``VSS`` pads feed a ring in the gap between the pad ring and the
core. The grid is planned as follows.

.. list-table:: Power grid (planned)
   :header-rows: 1
   :widths: 20 45 35

   * - layer
     - use
     - size
   * - Metal1
     - standard cell rails
     - 0.44 um on the 3.78 um rows
   * - Metal5
     - horizontal stripes over each macro, joining its Metal4 supply pins to the
       ``TopMetal1`` straps
     - 2 um, every 30 um
   * - ``TopMetal1``
     - vertical straps, and the ring
     - straps 4 um, ring 10 um
   * - ``TopMetal2``
     - horizontal straps, and the ring
     - straps 4 um, ring 10 um

Straps run in ``VDD`` and ``VSS`` pairs 6 um apart, a pair every 75.6 um (20 rows), and
stacked vias join them to the rails. The ring holds one ``VDD`` and one ``VSS`` line on each
top layer, 10 um wide and 6 um apart, 15 um from the core, inside the 58 um gap. On
``TopMetal2`` a line wider than 5 um must keep 5 um from a neighbour that runs beside it for
more than 50 um (the kit's TM2.bR). This binds the ring lines and the 20 um straps from the
``VDD`` pads, and both keep at least 5 um.

.. list-table:: Static drop per rail (estimated)
   :header-rows: 1
   :widths: 70 30

   * - part
     - mV
   * - ring, about 9 mA over 1.1 mm of 10 um line from each pad
     - 11
   * - straps, 75 mA spread over the core
     - 3
   * - macro stripes and via stacks
     - 2
   * - Metal1 rails
     - 1
   * - total, against the specification's 3% (36 mV)
     - 17

Current densities stay far below the technology LEF's DC limits (15 mA/um on ``TopMetal1``,
16 mA/um on ``TopMetal2``, 2 mA/um on Metal2 to Metal5). The ring carries at most about
2 mA/um. The IR check on the routed layout gives the real drop.


Bus plan
--------

The bus plan records each bus between a lane and its banks, between the lanes and the
classifier, and from the receive pads to the FIFO. The route and stations are planned. The rest
comes from the final database of run r32 (``make bus-report``): repeaters are the buffers and
inverters that the flow placed on the bus, and the delay cells on it, counted apart from them,
stand in brackets. The length on each layer is summed over every net of the bus from its driver
to the bus's own pins, the nets after repeaters, delay cells and logic gates included and a
branch to another bus left out, and the slack is the worst setup slack at the slow corner. A trunk shared by the six
banks of a lane counts in each of their buses, so lengths must not be added across buses.
The run and the measured columns are generated by ``tests/bus_table.py`` from the slow-corner
report of ``make bus-report`` and are not edited by hand.

.. list-table:: Buses, run r32
   :header-rows: 1
   :widths: 18 14 16 9 7 7 7 7 7 8

   * - bus
     - route
     - stations
     - repeaters
     - Metal2, mm
     - Metal3, mm
     - Metal4, mm
     - Metal5, mm
     - total, mm
     - slack, ns
   * - lane 0 to ``u_bank0_0``
     - band, N1 pin edge
     - none
     - 166 (26)
     - 5.29
     - 18.21
     - 6.20
     - 22.33
     - 52.0
     - +2.97
   * - ``u_bank0_0`` to lane 0
     - N1 pin edge, band
     - E2 at the bank, OR in the gap
     - 25
     - 2.94
     - 6.92
     - 4.39
     - 13.22
     - 27.5
     - +5.33
   * - lane 0 to ``u_bank0_1``
     - band, N1 pin edge
     - none
     - 173 (12)
     - 5.12
     - 13.32
     - 5.14
     - 33.65
     - 57.2
     - +4.50
   * - ``u_bank0_1`` to lane 0
     - N1 pin edge, band
     - E2 at the bank, OR in the gap
     - 74
     - 2.96
     - 10.37
     - 4.82
     - 34.61
     - 52.8
     - +4.95
   * - lane 0 to ``u_bank0_2``
     - gap, channel of N2
     - none
     - 255 (22)
     - 9.40
     - 31.83
     - 21.33
     - 39.14
     - 101.7
     - +4.82
   * - ``u_bank0_2`` to lane 0
     - channel of N2, gap
     - E2 at the bank, OR in the gap
     - 74
     - 6.24
     - 13.16
     - 13.67
     - 19.05
     - 52.1
     - +5.16
   * - lane 0 to ``u_bank0_3``
     - gap, channel of N2
     - none
     - 274 (12)
     - 10.97
     - 32.85
     - 19.62
     - 49.40
     - 112.8
     - +4.85
   * - ``u_bank0_3`` to lane 0
     - channel of N2, gap
     - E2 at the bank, OR in the gap
     - 124
     - 6.73
     - 16.54
     - 14.61
     - 37.28
     - 75.1
     - +4.30
   * - lane 0 to ``u_bank0_4``
     - gap, channel of N3
     - none
     - 322 (22)
     - 16.33
     - 36.23
     - 33.86
     - 42.56
     - 129.0
     - +4.15
   * - ``u_bank0_4`` to lane 0
     - channel of N3, gap
     - E2 at the bank, OR in the gap
     - 144
     - 9.19
     - 21.82
     - 28.25
     - 19.26
     - 78.5
     - +4.98
   * - lane 0 to ``u_bank0_5``
     - gap, channel of N3
     - none
     - 327 (12)
     - 18.24
     - 39.91
     - 32.53
     - 53.33
     - 144.0
     - +4.42
   * - ``u_bank0_5`` to lane 0
     - channel of N3, gap
     - E2 at the bank, OR in the gap
     - 201
     - 8.98
     - 25.83
     - 28.51
     - 42.75
     - 106.1
     - +4.75
   * - lane 1 to ``u_bank1_0``
     - band, S1 pin edge
     - none
     - 157 (34)
     - 5.05
     - 19.16
     - 8.71
     - 19.92
     - 52.8
     - +4.14
   * - ``u_bank1_0`` to lane 1
     - S1 pin edge, band
     - E2 at the bank, OR in the gap
     - 24
     - 2.66
     - 5.69
     - 4.86
     - 8.74
     - 22.0
     - +5.24
   * - lane 1 to ``u_bank1_1``
     - band, S1 pin edge
     - none
     - 192 (7)
     - 5.25
     - 15.05
     - 9.03
     - 37.10
     - 66.4
     - +5.26
   * - ``u_bank1_1`` to lane 1
     - S1 pin edge, band
     - E2 at the bank, OR in the gap
     - 97
     - 2.55
     - 12.96
     - 6.65
     - 39.37
     - 61.5
     - +4.56
   * - lane 1 to ``u_bank1_2``
     - gap, channel of S2
     - none
     - 240 (25)
     - 7.28
     - 29.37
     - 23.43
     - 33.38
     - 93.5
     - +4.99
   * - ``u_bank1_2`` to lane 1
     - channel of S2, gap
     - E2 at the bank, OR in the gap
     - 48
     - 4.87
     - 12.43
     - 12.74
     - 13.33
     - 43.4
     - +5.66
   * - lane 1 to ``u_bank1_3``
     - gap, channel of S2
     - none
     - 279 (7)
     - 9.91
     - 28.82
     - 21.89
     - 53.12
     - 113.7
     - +5.14
   * - ``u_bank1_3`` to lane 1
     - channel of S2, gap
     - E2 at the bank, OR in the gap
     - 148
     - 6.29
     - 21.01
     - 14.51
     - 37.85
     - 79.7
     - +4.96
   * - lane 1 to ``u_bank1_4``
     - gap, channel of S3
     - none
     - 303 (25)
     - 15.35
     - 36.69
     - 35.22
     - 35.20
     - 122.5
     - +4.53
   * - ``u_bank1_4`` to lane 1
     - channel of S3, gap
     - E2 at the bank, OR in the gap
     - 128
     - 7.12
     - 15.73
     - 28.03
     - 15.80
     - 66.7
     - +5.16
   * - lane 1 to ``u_bank1_5``
     - gap, channel of S3
     - none
     - 340 (7)
     - 17.82
     - 36.60
     - 33.85
     - 56.03
     - 144.3
     - +4.79
   * - ``u_bank1_5`` to lane 1
     - channel of S3, gap
     - E2 at the bank, OR in the gap
     - 206
     - 7.34
     - 25.40
     - 28.43
     - 46.41
     - 107.6
     - +4.38
   * - lane 0 to classifier
     - band
     - event queue at the lane
     - 134
     - 11.73
     - 12.91
     - 13.36
     - 2.01
     - 40.0
     - +3.40
   * - lane 1 to classifier
     - band
     - event queue at the lane
     - 132
     - 11.29
     - 12.84
     - 13.32
     - 1.80
     - 39.2
     - +3.70
   * - receive pads to FIFO
     - west and south strips
     - capture register at the pad
     - 176 (11)
     - 23.63
     - 23.94
     - 12.06
     - 6.09
     - 65.7
     - +3.13

A lane-to-bank bus carries the read row and the write row (9 bits each), the 64 write data
bits and the bank's read and write enables, 84 wires in all. A bank-to-lane bus has 64 wires,
a lane-to-classifier bus 45 and the receive bus 38. The write and row wires are shared by the
six banks of a lane and branch off the trunk in the gap. Every bus uses Metal2 to Metal5. The
bank buses run mostly on Metal3 and Metal5, and the classifier and receive buses mostly on
Metal2 to Metal4. The classifier buses stay in the band and use Metal5 for 1.8 to 2.0 mm only.

Each lane drives its banks from its own registers. Synthesis would merge the lockstep
registers of the two lanes, so ``flow/synth.tcl`` keeps them apart. Lane 0's write buses start
47 to 58 um inside the band's north edge (y 1,725 to 1,736 um) and none of their nets crosses
the band's midline. Lane 1's start 60 to 73 um inside its south edge (y 1,233 to 1,246 um).
Six nets of each of lane 1's write buses cross the midline, and seven of the bus to
``u_bank1_1``. The read buses start
at their banks. The classifier buses have no boundary of 45 wires in the netlist, because the
queue's read mux is merged into the logic around it, so their repeater count covers every net
from the 344 queue registers to the classifier. Of their nets, 60 of lane 0's and 44 of lane
1's cross the midline to the classifier at the band's east end.
