r31: release 1.5, the lane's end rule and the fifo tree's leaves by load: SIGNOFF PASS, every own check
======================================================================================================

Release 1.5 carries commit 71fa6da, whose lane writes the baselines from the sample at the end
of a pulse with t = 1 (design review, case 35), and the flow of commit 8da4e54, whose tree stage
sizes the leaves of the receive fifo's clock tree by load. Run r31 continued r30's build folder
from the tree stage (r30's synthesis, floorplan and placement were copied, and ``make`` ran
floorplan, grid and placement again, which gave r30's placement byte for byte), with
``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` at 8da4e54. Its twin r31c built 8da4e54
from a fresh clone with an empty build folder (``make gds THREADS=7``).
``signoff run --release`` ran on r31's database in a folder of its own while the recorded run
was going, and its record check, at its end, compared the run with the ``runs/signoff.csv``
that the recorded run had written a few minutes before.

.. image:: img/r31-routed.png
   :width: 400

Clock network
-------------

The tree builder gives every buffer of the receive, SPI and event trees ``sg13g2_buf_16``. In
r29 the fifo tree's 42 leaves took 0.84 mW and the tree with its upper levels about 1.3 mW of the
9.027 mW in the tree's buffers (sign-off's per-instance power). Run r30 sized every level by
load and failed the receive port skew (r30 record). r31 sizes only the leaves, 32 of them
``sg13g2_buf_2`` and 9 ``sg13g2_buf_4``:

::

    receive fifo tree leaves: sg13g2_buf_2 32 sg13g2_buf_4 9

.. list-table:: Clock network, typical corner, workload activity (``make power-groups``)
   :header-rows: 1

   * - figure
     - r29 (release 1.4)
     - r31 (release 1.5)
   * - ``clock_power_mw``
     - 9.202 mW
     - 8.353 mW, 5.3% under release 1.2's 8.822 mW (allowance 8.998 mW)
   * - tree buffers and delay cells
     - 1,537 cells, 9.027 mW
     - 1,476 cells, 8.207 mW
   * - ``power_mw``
     - 45.223 mW
     - 44.303 mW

Sign-off's clocks check passed 19 of 19 items. The receive port skew that failed in r30 reads
0.368 ns at the slow corner (at most 0.5), with the capture registers from 1.421 ns against the
domain's mean of 1.789 ns. The receive capture registers keep their edge trees, and the bus keeps 3.12 ns of setup at the
pins (r29: 1.62 ns), since the hold repair put no delay cell on ``rx_data[5]`` this time.

Sign-off
--------

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` at 8da4e54:

::

    PASS  slack        42 of 42 items passed, 261 s
    PASS  clocks       19 of 19 items passed, 403 s
    PASS  power        5 of 5 items passed, 449 s
    PASS  routing      6 of 6 items passed, 471 s
    PASS  ir           2 of 2 items passed, 578 s
    PASS  lvs          24 of 24 items passed, 1165 s
    PASS  mutants      2 of 2 items passed, 1182 s
    PASS  drc          3 of 3 items passed, 2900 s
    SIGNOFF PASS quelea: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff``:

::

    SCAN SHIFT PASS: 8 chains, 46775 bits checked
    XCHECK PASS: no output unknown after reset
    PASS clock trees at the slow corner
    PASS clock trees at the typ corner
    PASS clock trees at the fast corner
    worst current density ratio 0.1782 (VSS, Metal1)
    PAD LIST PASS: 81 pads
    TM2 SPACING PASS: 188 wide shapes judged in 4280 TopMetal2 shapes (272 merged, 0 IND), closest 5.00 um
    NETLIST BENCH PASS: rtl frame_rate_kfps 32.557 writeback_cycles 6
    NETLIST BENCH PASS: 6_final.v frame_rate_kfps 32.557 writeback_cycles 6
    6_final.odb: 3869 tie cells serve 13512 pins, at most 8 a cell, farthest 57.2 um (reach 60 um)
    SPARE CHECK PASS: 123 groups, 1599 cells, farthest logic cell 143.9 um (reach 150 um)
    func mode, slow corner: no pin over its slew, capacitance or fanout limit; slowest edge 0.994 ns at _55733_/A
    shift mode, slow corner: no pin over its slew, capacitance or fanout limit; slowest edge 0.994 ns at _55733_/A
    This run: 44.303 mW, off by 0.0000% and 0.0000% (limit 0.1%).
    make signoff: the signoff command and every own check passed

The release run, on the same database in ``signoff-release``:

::

    PASS  mutants      2 of 2 items passed, 1449 s
    PASS  drc          3 of 3 items passed, 2654 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS quelea: 30 passed; not applicable: frozen, rebuilt, levels, faults

The twin
--------

Run r31c built 8da4e54 from a fresh clone with an empty build folder. Its databases equal r31's
at every stage compared (``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``,
``5_4_drv_route.odb``, ``5_3_eco.odb``, ``6_final.odb`` and ``6_final.def``). ``make base-compare
BASE_BUILD=/var/cache/quelea/r31/flow`` in r31c's clone printed:

::

    base-compare: the final databases are equal byte for byte
    PASS  frozen       22 of 22 items passed, 58 s
    base-compare: the GDS files hold the same cells, instances and shapes

Against r29
-----------

.. list-table:: r29 (release 1.4) and r31 (release 1.5)
   :header-rows: 1

   * - item
     - r29
     - r31
   * - setup, func, slow
     - +0.967 ns, ``u_bank1_2.read_data_q[49]`` from its sram
     - +0.909 ns, ``u_bank0_3.read_data_q[8]`` from its sram
   * - hold, worst
     - +0.0994 ns (func, fast); shift +0.1003 ns
     - +0.0978 ns (func, fast), ``u_classifier.g_result[12].result_q[17]``; shift +0.1015 ns
   * - setup, shift, slow
     - +18.72 ns, ``ev_data[0]``
     - +18.80 ns, ``ev_data[0]``
   * - ``power_mw``, ``clock_power_mw``
     - 45.223 mW, 9.202 mW
     - 44.303 mW, 8.353 mW
   * - logic cells, placed cells
     - 31,505, 49,858
     - 31,536, 49,951
   * - clock plan: spread slow / typical / fast, srams ahead (slow), gated (slow)
     - 0.219 / 0.167 / 0.141 ns, 0.667 to 0.798 ns, +0.001 ns
     - 0.240 / 0.183 / 0.164 ns, 0.682 to 0.774 ns, +0.030 ns
   * - receive bus at the pins, slow: setup, hold
     - +1.62 ns, +0.44 ns
     - +3.12 ns, +0.44 ns
   * - IR drop, current density ratio
     - 0.22% (2.68 mV), 0.173
     - 0.21% (2.58 mV), 0.178
   * - spare groups, tie cells, slowest data edge
     - 123 groups, 3,881 tie cells, 0.998 ns
     - 123 groups, 3,869 tie cells, 0.994 ns

The lane change adds 31 logic cells.

The mend stage found ``tie_spare_g097_4_net`` split again, as in r29, and moved the same spare
``xnor2`` to (381.12, 1,946.7) um. The placement laid out spare group ``spare_g119`` again, as in
r30. The bus plan and the board timing sheet come from ``make bus-report`` on r31's final
database.

Not checked in this run: the rebuild of the earlier releases, and other thread counts.
