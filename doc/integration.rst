Quelea-LPC integration guide
============================

Quelea-LPC is delivered as a 2.9 mm square die in a 100-lead QFP, one chip for each sensor
readout port of the acquisition board. The die is placed with its north edge toward leads 76
to 100. The sensor die's receive bus enters on the west and south sides, the event bus leaves
on the east side, and clock, reset, SPI and test pins are on the north side. The ports,
records and registers are specified in the Quelea-LPC interface.


Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - supply
     - voltage
     - pads
     - current
   * - ``VDD``
     - 1.2 V
     - 4
     - about 30 mA at the sustained rate (estimated: sign-off's power of run r32 less the
       pads, at 1.2 V)
   * - ``VSS``
     - 0 V
     - 4
     - return of ``VDD``
   * - ``IOVDD``
     - 3.3 V
     - 4
     - under 10 mA with the event bus at its full rate into 8 pF (estimated)
   * - ``IOVSS``
     - 0 V
     - 4
     - return of ``IOVDD``

Every supply pad has its own lead, and every one must be connected. Each side carries one pad
of each supply. The east side therefore feeds all 18 event outputs, 16 mA pads that can switch
together on one ``ev_clk`` edge, from a single ``IOVDD`` and ``IOVSS`` pair. Simultaneous
switching noise on that pair has not been analysed, so the board should decouple the east
``IOVDD`` lead close to the package.


Pad and bonding list
--------------------

Lead 1 is at the north end of the west side, and the leads are numbered counterclockwise seen
from the top, 25 to a side. On each side the pads stand on the die in the order of their
leads, spread evenly along the pad row. The twelve north pads are bonded to every other lead
of the north side. The pad instances are the wrappers in ``quelea_chip``, each holding one
pad cell named ``u_pad``. The order counts the pads of a side in the direction of the lead
numbers. The bond pad centre is that of the ``bondpad_70x70`` on the pad's net, in die
coordinates from the south-west corner of the 2,956 um die. The table is generated from the
final database by ``tests/pad_list.py --write-table``, and ``make signoff`` checks the final
database against it.

====  =====  =====  ===============  =====================  =======================  ===============  ===============
lead  side   order  port             pad instance           pad cell                 bond pad x (um)  bond pad y (um)
====  =====  =====  ===============  =====================  =======================  ===============  ===============
1     west          not connected
2     west   1      ``rx_data[35]``  ``u_pad_rx_data_35``   ``sg13g2_IOPadIn``       105.00           2557.00
3     west   2      ``rx_data[34]``  ``u_pad_rx_data_34``   ``sg13g2_IOPadIn``       105.00           2458.00
4     west   3      ``rx_data[33]``  ``u_pad_rx_data_33``   ``sg13g2_IOPadIn``       105.00           2359.00
5     west   4      ``rx_data[32]``  ``u_pad_rx_data_32``   ``sg13g2_IOPadIn``       105.00           2260.00
6     west   5      ``rx_data[31]``  ``u_pad_rx_data_31``   ``sg13g2_IOPadIn``       105.00           2161.00
7     west   6      ``rx_data[30]``  ``u_pad_rx_data_30``   ``sg13g2_IOPadIn``       105.00           2062.00
8     west   7      ``rx_data[29]``  ``u_pad_rx_data_29``   ``sg13g2_IOPadIn``       105.00           1963.00
9     west   8      ``rx_data[28]``  ``u_pad_rx_data_28``   ``sg13g2_IOPadIn``       105.00           1864.00
10    west   9      ``VSS``          ``u_pad_vss_west``     ``sg13g2_IOPadVss``      105.00           1765.00
11    west   10     ``VDD``          ``u_pad_vdd_west``     ``sg13g2_IOPadVdd``      105.00           1666.00
12    west   11     ``rx_data[27]``  ``u_pad_rx_data_27``   ``sg13g2_IOPadIn``       105.00           1567.00
13    west   12     ``rx_data[26]``  ``u_pad_rx_data_26``   ``sg13g2_IOPadIn``       105.00           1468.00
14    west   13     ``rx_data[25]``  ``u_pad_rx_data_25``   ``sg13g2_IOPadIn``       105.00           1369.00
15    west   14     ``rx_data[24]``  ``u_pad_rx_data_24``   ``sg13g2_IOPadIn``       105.00           1270.00
16    west   15     ``rx_data[23]``  ``u_pad_rx_data_23``   ``sg13g2_IOPadIn``       105.00           1171.00
17    west   16     ``IOVSS``        ``u_pad_iovss_west``   ``sg13g2_IOPadIOVss``    105.00           1072.00
18    west   17     ``IOVDD``        ``u_pad_iovdd_west``   ``sg13g2_IOPadIOVdd``    105.00           973.00
19    west   18     ``rx_data[22]``  ``u_pad_rx_data_22``   ``sg13g2_IOPadIn``       105.00           874.00
20    west   19     ``rx_data[21]``  ``u_pad_rx_data_21``   ``sg13g2_IOPadIn``       105.00           775.00
21    west   20     ``rx_data[20]``  ``u_pad_rx_data_20``   ``sg13g2_IOPadIn``       105.00           676.00
22    west   21     ``rx_data[19]``  ``u_pad_rx_data_19``   ``sg13g2_IOPadIn``       105.00           577.00
23    west   22     ``rx_data[18]``  ``u_pad_rx_data_18``   ``sg13g2_IOPadIn``       105.00           478.00
24    west   23     ``rx_data[17]``  ``u_pad_rx_data_17``   ``sg13g2_IOPadIn``       105.00           379.00
25    west          not connected
26    south         not connected
27    south  1      ``rx_clk``       ``u_pad_rx_clk``       ``sg13g2_IOPadIn``       375.00           105.00
28    south  2      ``rx_valid``     ``u_pad_rx_valid``     ``sg13g2_IOPadIn``       470.00           105.00
29    south  3      ``rx_frame``     ``u_pad_rx_frame``     ``sg13g2_IOPadIn``       565.00           105.00
30    south  4      ``rx_data[16]``  ``u_pad_rx_data_16``   ``sg13g2_IOPadIn``       660.00           105.00
31    south  5      ``rx_data[15]``  ``u_pad_rx_data_15``   ``sg13g2_IOPadIn``       755.00           105.00
32    south  6      ``rx_data[14]``  ``u_pad_rx_data_14``   ``sg13g2_IOPadIn``       850.00           105.00
33    south  7      ``rx_data[13]``  ``u_pad_rx_data_13``   ``sg13g2_IOPadIn``       945.00           105.00
34    south  8      ``rx_data[12]``  ``u_pad_rx_data_12``   ``sg13g2_IOPadIn``       1040.00          105.00
35    south  9      ``rx_data[11]``  ``u_pad_rx_data_11``   ``sg13g2_IOPadIn``       1135.00          105.00
36    south  10     ``IOVDD``        ``u_pad_iovdd_south``  ``sg13g2_IOPadIOVdd``    1230.00          105.00
37    south  11     ``IOVSS``        ``u_pad_iovss_south``  ``sg13g2_IOPadIOVss``    1325.00          105.00
38    south  12     ``rx_data[10]``  ``u_pad_rx_data_10``   ``sg13g2_IOPadIn``       1420.00          105.00
39    south  13     ``rx_data[9]``   ``u_pad_rx_data_9``    ``sg13g2_IOPadIn``       1515.00          105.00
40    south  14     ``rx_data[8]``   ``u_pad_rx_data_8``    ``sg13g2_IOPadIn``       1610.00          105.00
41    south  15     ``rx_data[7]``   ``u_pad_rx_data_7``    ``sg13g2_IOPadIn``       1705.00          105.00
42    south  16     ``rx_data[6]``   ``u_pad_rx_data_6``    ``sg13g2_IOPadIn``       1800.00          105.00
43    south  17     ``VDD``          ``u_pad_vdd_south``    ``sg13g2_IOPadVdd``      1895.00          105.00
44    south  18     ``VSS``          ``u_pad_vss_south``    ``sg13g2_IOPadVss``      1990.00          105.00
45    south  19     ``rx_data[5]``   ``u_pad_rx_data_5``    ``sg13g2_IOPadIn``       2085.00          105.00
46    south  20     ``rx_data[4]``   ``u_pad_rx_data_4``    ``sg13g2_IOPadIn``       2180.00          105.00
47    south  21     ``rx_data[3]``   ``u_pad_rx_data_3``    ``sg13g2_IOPadIn``       2275.00          105.00
48    south  22     ``rx_data[2]``   ``u_pad_rx_data_2``    ``sg13g2_IOPadIn``       2370.00          105.00
49    south  23     ``rx_data[1]``   ``u_pad_rx_data_1``    ``sg13g2_IOPadIn``       2465.00          105.00
50    south  24     ``rx_data[0]``   ``u_pad_rx_data_0``    ``sg13g2_IOPadIn``       2560.00          105.00
51    east          not connected
52    east   1      ``ev_data[0]``   ``u_pad_ev_data_0``    ``sg13g2_IOPadOut16mA``  2851.00          384.00
53    east   2      ``ev_data[1]``   ``u_pad_ev_data_1``    ``sg13g2_IOPadOut16mA``  2851.00          488.00
54    east   3      ``ev_data[2]``   ``u_pad_ev_data_2``    ``sg13g2_IOPadOut16mA``  2851.00          592.00
55    east   4      ``ev_data[3]``   ``u_pad_ev_data_3``    ``sg13g2_IOPadOut16mA``  2851.00          696.00
56    east   5      ``IOVSS``        ``u_pad_iovss_east``   ``sg13g2_IOPadIOVss``    2851.00          800.00
57    east   6      ``IOVDD``        ``u_pad_iovdd_east``   ``sg13g2_IOPadIOVdd``    2851.00          904.00
58    east   7      ``ev_data[4]``   ``u_pad_ev_data_4``    ``sg13g2_IOPadOut16mA``  2851.00          1008.00
59    east   8      ``ev_data[5]``   ``u_pad_ev_data_5``    ``sg13g2_IOPadOut16mA``  2851.00          1112.00
60    east   9      ``ev_data[6]``   ``u_pad_ev_data_6``    ``sg13g2_IOPadOut16mA``  2851.00          1216.00
61    east   10     ``ev_data[7]``   ``u_pad_ev_data_7``    ``sg13g2_IOPadOut16mA``  2851.00          1320.00
62    east   11     ``ev_valid``     ``u_pad_ev_valid``     ``sg13g2_IOPadOut16mA``  2851.00          1424.00
63    east   12     ``ev_clk``       ``u_pad_ev_clk``       ``sg13g2_IOPadOut16mA``  2851.00          1528.00
64    east   13     ``ev_data[8]``   ``u_pad_ev_data_8``    ``sg13g2_IOPadOut16mA``  2851.00          1632.00
65    east   14     ``ev_data[9]``   ``u_pad_ev_data_9``    ``sg13g2_IOPadOut16mA``  2851.00          1736.00
66    east   15     ``ev_data[10]``  ``u_pad_ev_data_10``   ``sg13g2_IOPadOut16mA``  2851.00          1840.00
67    east   16     ``ev_data[11]``  ``u_pad_ev_data_11``   ``sg13g2_IOPadOut16mA``  2851.00          1944.00
68    east   17     ``VDD``          ``u_pad_vdd_east``     ``sg13g2_IOPadVdd``      2851.00          2048.00
69    east   18     ``VSS``          ``u_pad_vss_east``     ``sg13g2_IOPadVss``      2851.00          2152.00
70    east   19     ``ev_data[12]``  ``u_pad_ev_data_12``   ``sg13g2_IOPadOut16mA``  2851.00          2256.00
71    east   20     ``ev_data[13]``  ``u_pad_ev_data_13``   ``sg13g2_IOPadOut16mA``  2851.00          2360.00
72    east   21     ``ev_data[14]``  ``u_pad_ev_data_14``   ``sg13g2_IOPadOut16mA``  2851.00          2464.00
73    east   22     ``ev_data[15]``  ``u_pad_ev_data_15``   ``sg13g2_IOPadOut16mA``  2851.00          2568.00
74    east          not connected
75    east          not connected
76    north         not connected
77    north  1      ``spi_miso``     ``u_pad_spi_miso``     ``sg13g2_IOPadOut16mA``  2488.00          2851.00
78    north         not connected
79    north  2      ``spi_mosi``     ``u_pad_spi_mosi``     ``sg13g2_IOPadIn``       2304.00          2851.00
80    north         not connected
81    north  3      ``IOVSS``        ``u_pad_iovss_north``  ``sg13g2_IOPadIOVss``    2120.00          2851.00
82    north         not connected
83    north  4      ``spi_cs_n``     ``u_pad_spi_cs_n``     ``sg13g2_IOPadIn``       1936.00          2851.00
84    north         not connected
85    north  5      ``spi_sclk``     ``u_pad_spi_sclk``     ``sg13g2_IOPadIn``       1752.00          2851.00
86    north         not connected
87    north  6      ``VSS``          ``u_pad_vss_north``    ``sg13g2_IOPadVss``      1568.00          2851.00
88    north         not connected
89    north  7      ``clk``          ``u_pad_clk``          ``sg13g2_IOPadIn``       1384.00          2851.00
90    north         not connected
91    north  8      ``VDD``          ``u_pad_vdd_north``    ``sg13g2_IOPadVdd``      1200.00          2851.00
92    north         not connected
93    north  9      ``rst_n``        ``u_pad_rst_n``        ``sg13g2_IOPadIn``       1016.00          2851.00
94    north         not connected
95    north  10     ``IOVDD``        ``u_pad_iovdd_north``  ``sg13g2_IOPadIOVdd``    832.00           2851.00
96    north         not connected
97    north  11     ``test_mode``    ``u_pad_test_mode``    ``sg13g2_IOPadIn``       648.00           2851.00
98    north         not connected
99    north  12     ``scan_en``      ``u_pad_scan_en``      ``sg13g2_IOPadIn``       464.00           2851.00
100   north         not connected
====  =====  =====  ===============  =====================  =======================  ===============  ===============

The 81 pads use 81 leads. The other 19 leads are not connected to the die: leads 1 and 25 on
the west side, 26 on the south side, 51, 74 and 75 on the east side, and the even leads 76 to
100 on the north side. On the three full sides the unused leads are corner leads, whose bond
wires would be the longest.


Clocks the board must supply
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - clock
     - frequency
     - source and use
   * - ``clk``
     - up to 120 MHz, and at least 20 MHz while the host sends SPI frames
     - board oscillator. It must run whenever ``rst_n`` is released and whenever the host
       sends SPI frames. Valid beats that come faster than one per ``clk`` cycle overflow
       the receive FIFO.
   * - ``rx_clk``
     - up to 100 MHz
     - forwarded by the sensor die with the receive data. It may stop once one more rising
       edge has followed the last valid beat, which the chip holds in its capture registers
       until that edge. A frame that resumes is processed as usual.
   * - ``spi_sclk``
     - up to 20 MHz
     - the SPI host, low when ``spi_cs_n`` falls and rising only while ``spi_cs_n`` is low.
       ``spi_cs_n`` may rise before or after the last falling edge
   * - ``clk`` in test mode
     - up to 20 MHz
     - the tester, for scan shift and capture

Every clock is timed with a 50% duty cycle. The setup uncertainty of 3% of the period has to
cover the source's period jitter as well as the chip's own clock skew. ``ev_clk`` is an output
at 60 MHz, made from ``clk``.

In functional use ``test_mode`` and ``scan_en`` are tied to 0. ``spi_miso`` is always driven,
so a MISO line shared with other slaves needs a buffer on this chip's output, enabled by its
``spi_cs_n``.


Reset and start-up
------------------

#. Apply ``VDD`` and ``IOVDD`` with ``rst_n`` low and ``spi_cs_n`` high.
#. Start ``clk``, hold ``rst_n`` low for at least 100 ns, and release it.
#. Keep ``spi_cs_n`` high for at least 200 ns after the release.
#. Read ``ID`` (0x00), which returns 0x51C2.
#. Write the filter, threshold, hold-off, weight, radius and centroid registers as needed.
#. Write ``CONTROL`` = 0x0001 to set ``ENABLE``. Processing starts with a fresh frame at the
   next ``rx_frame``, and records can follow after ``HOLDOFF`` + 1 frames.
#. Count event beats modulo 5 from the first valid beat after the release of ``rst_n``.

To restart the datapath without losing the settings, write ``CONTROL`` = 0x0003 and then
``CONTROL`` = 0x0001. Two writes are at least 1.2 us apart at 20 MHz, which meets the 1 us
minimum of the datapath reset. The record in flight is completed, so the beat count on the
board stays aligned.

``STATUS.RX_OVERFLOW`` is sticky on the receive side as well. Only ``rst_n`` or a datapath
reset clears the receive side's flag, and ``CLEAR_COUNTS`` then clears the status bit, so a host
that sees the bit must restart the datapath and clear the counts, in that order.


Board timing sheet
------------------

Every budget counts from the rising edge of the interface's clock at the chip's clock pin.
The chip column gives run r32 at the slow and fast corners (``make bus-report``), slow first.
Its times include the board driver that the constraints model at each input (0.2 to 0.3 ns).

.. list-table:: Receive bus, reference ``rx_clk`` rising at the chip
   :header-rows: 1
   :widths: 52 20 28

   * - parameter
     - budget
     - chip, r32
   * - ``rx_clk`` period
     - 10.0 ns or more
     -
   * - sensor output and board skew, data, ``rx_valid`` and ``rx_frame`` settled at the pins
       after the edge
     - 6.5 ns at most
     - setup slack 3.13 ns, 3.20 ns
   * - sensor output and board skew, earliest change at the pins after the edge
     - 1.5 ns at least
     - hold slack 0.43 ns, 1.01 ns
   * - chip share for pad, wire and clock skew
     - 3.5 ns
     - 0.43 ns and 3.13 ns left at the slow corner
   * - ``rx_clk`` insertion to the capture registers, after the pad
     - under about 1.3 ns
     - 1.12 to 1.17 ns, 0.48 to 0.50 ns (1.54 to 1.58 ns, 0.65 to 0.67 ns from the pin)

.. list-table:: Event bus, reference ``ev_clk`` rising at the chip
   :header-rows: 1
   :widths: 52 20 28

   * - parameter
     - budget
     - chip, r32
   * - ``ev_clk`` period
     - 16.667 ns
     -
   * - chip, ``ev_data`` and ``ev_valid`` settled at the pins after the edge
     - 9.167 ns at most
     - latest data-to-clock skew 1.94 ns, 0.77 ns, which leaves 7.23 ns of the chip's
       budget to the board at the slow corner
   * - board, data trace plus receiver setup less clock trace
     - 7.5 ns at most
     -
   * - board, data trace less receiver hold less clock trace
     - 1.0 ns at least
     - earliest data-to-clock skew 0.00 ns, -0.23 ns
   * - load on each output
     - 8 pF at most
     - 8 pF in the constraints

The chip is checked against the minimum of 1.0 ns, which lets its data change as early as
1.0 ns before ``ev_clk`` at the pins. The data are launched by the clock that drives the
``ev_clk`` pad, but at the fast corner they change up to 0.23 ns before ``ev_clk`` at the pins.
A board may use the measured skews in place of the 1.0 ns.

The output pads' Liberty gives a load limit of 2.1 pF, below the board's 8 pF. Their delay
tables reach well beyond 8 pF, so the chip is timed and its slew judged from those tables at
8 pF, and the pad's own limit is not applied to these outputs.

.. list-table:: SPI and reset, reference ``spi_sclk`` at the chip
   :header-rows: 1
   :widths: 52 20 28

   * - parameter
     - budget
     - chip, r32
   * - ``spi_sclk`` period
     - 50 ns or more
     -
   * - host, ``spi_cs_n`` and ``spi_mosi`` at the pins after their launching edge
     - 20 ns at most
     -
   * - host, ``spi_miso`` wire and setup before the sampling edge
     - 20 ns at most
     - ``spi_miso`` latest clock-to-output 7.83 ns, 3.22 ns
   * - host, ``spi_miso`` hold after the sampling edge
     - under the chip's earliest clock-to-output
     - ``spi_miso`` earliest clock-to-output 6.61 ns, 2.50 ns
   * - ``rst_n`` low
     - 100 ns at least
     -
   * - ``spi_cs_n`` high after ``rst_n`` rises
     - 200 ns at least
     -

``spi_miso`` changes on the same rising edge on which the host samples it, after the chip's
clock-to-output delay. A host whose hold time on ``spi_miso`` is below that delay, less any
board skew, reads every bit. ``rst_n`` is asynchronous to ``clk`` and ``rx_clk``, and the chip
synchronizes its release.


Test access
-----------

With ``test_mode`` at 1, ``clk`` drives every flip-flop at up to 20 MHz and the eight scan
chains shift from ``rx_data[7:0]`` to ``ev_data[7:0]`` while ``scan_en`` is 1. The tester holds
``rst_n`` high during shift. ``ev_clk`` then carries ``clk``. Every port has 40% of the test
period for its input and output delay.

Only shift is timed in test mode. There ``scan_en`` is an input like the others, with 40% of the
test period, and its buffer tree to every scan enable is built and checked for slew and load. For a capture pulse (``scan_en`` at 0) the functional paths
have more time than in func, but hold from the inputs and between the domains that share
``clk`` only in test mode is not checked. The tester must hold every input steady from one test
period before the capture pulse to one test period after it. That covers the paths from the
inputs only. In test mode the receive FIFO's write side and the SPI slave are clocked from
the clock muxes' inputs, ahead of the balanced tree of ``clk``, so the tester must mask the
value captured by the ``clk`` registers that they feed: the FIFO read-data register
``u_core.u_rx_fifo.data_q`` (37 bits), the first stages of the write-pointer synchronizers (4)
and of the overflow synchronizer (1), the first stages of the register file's write and read
request synchronizers (2), and its held write address, read address and write data
``u_core.u_regs.write_addr_q``, ``read_addr_q`` and ``write_data_q`` (7, 7 and 16).


Hand-off views
--------------

``make views`` builds every view from a clean checkout into ``build/flow/views``. The views of
release 1.6 come from run r32, which judged them with ``make signoff``: SIGNOFF PASS, and every
own check passed. A clean checkout of the same commit (run r32c) gave the same final database.
Those of release 1.5 came from run r31, of release 1.4 from run r29, of release 1.3 from run
r28, of release 1.2 from run r23 and of release 1.1 from run r12 in the same way.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - view
     - content
     - left out
   * - ``quelea_chip.gds``
     - the sealed and filled layout of the die, with the kit's cell, pad and SRAM layouts
     - nothing; the kit's cells are not checked inside by the decks
   * - ``quelea_chip.lef``
     - abstract of the die, its signal ports on the pad cells' Metal5 pad pins, supply pins
       and obstructions
     - every shape inside the die apart from the obstructions
   * - ``quelea_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the ports in func, one session a corner, with that corner's extracted
       parasitics
     - shift mode and the ports' power
   * - ``quelea_chip.v``, ``quelea_chip_pg.v``
     - final netlist of ``quelea_chip`` with pads, scan chains, clock trees and ECO cells, the
       second with supply connections
     - fill and the bond pads' layout
   * - ``quelea_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed signal nets, extracted with the kit's nominal rules, and their
       capacitance scaled by 1.12 and 0.88 for the slow and fast corners
     - metal fill, which is added after extraction, and the supply nets
   * - ``quelea_chip_func.sdc``, ``quelea_chip_shift.sdc``
     - the constraints of both modes as the timer reads them
     - capture in test mode, which is not a timed mode (Test access)
   * - ``quelea_chip_spares.txt``
     - the spare cells for a metal-only change: instance, cell, lower-left corner in um,
       orientation and group, generated from the final database by ``flow/spare_list.py``
     - the tie cells that hold the spares' inputs, which the netlist gives

The SRAM timing comes from the kit's Liberty at each corner. The power and supply currents in
this guide rest on the SRAM's typical-corner model and on the workload's activity, and are
estimates.
