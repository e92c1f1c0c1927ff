r29: release 1.4, the lane's tracking rule and the mend stage: SIGNOFF PASS, every own check, --release
=====================================================================================================

Release 1.4 carries commit 8620faa, which lets a pulse whose sums have stopped follow the
background again (design review, case 34). Run r29 built it in one build folder at
``THREADS=7``: ``make gds`` in a fresh clone of 8620faa, then ``make signoff`` at 3c7d9d7 (the
new testbench run; synthesis ran again and gave the same netlist), which was stopped once
sign-off had failed two checks, and then ``make signoff SIGNOFF_FLAGS=--record`` at 07f5742,
which adds the mend stage and ran the flow from it on. The stages before the mend take the
same inputs at all three commits. Its twin r29c built 07f5742 from a fresh clone with an
empty build folder (``make gds THREADS=7``). ``signoff run --release`` ran on r29's database
in a folder of its own while the recorded run was still going, so its record check compared
the run with the ``runs/signoff.csv`` of the release commit, which is r28's.

.. image:: img/r29-routed.png
   :width: 400

What failed first
-----------------

The first sign-off of r29's database failed two checks that the flow did not see:

::

    FAIL  antenna      0 of 1 items passed, 75 s
        fail nets: 1 nets break an antenna rule: u_core.u_bank1_0.u_sram.wdata[59] on Metal2 at hold20380/A (ratio 203.91, at most 200.00)
    FAIL  parasitics   0 of 3 items passed, 176 s
        fail slow_1p08V_125C: 1 of 44777 loaded nets have no or partial parasitics (unrouted or open?): tie_spare_g097_4_net

``hold20380``, a hold cell of the first ECO round, sat on a 110 um run of Metal2 of
``wdata[59]``. The antenna loop of the ECO's routing placed a diode in each of its five rounds,
but the rows beside the gate were full, so the diodes went 53 to 90 um up the wire, where the
router joined them above the gate's own piece of Metal2, and the loop ended with the violation
standing. The extractor read ``tie_spare_g097_4_net`` in two parts from the first detailed
route on: the router ended three Metal2 paths and two vias on one point, and the extractor
left the path to the spare ``xnor2`` apart, although the shapes touch. Routing the net again
gave the same wires.

The mend stage (``flow/route_mend.tcl`` with ``flow/split_nets.py``) extracts the routed
database, lists the split nets and the still-violated gates, puts a diode on the free site
nearest the gate whose pin lies under the gate's own Metal2 piece (keeping that net's wires),
moves a cell of each split net's smallest part at least three sites, and routes the touched
nets again. ``flow/split_nets.py`` found exactly sign-off's net on r29's first database and
fails on it. In r29 the first round mended both, and the second and third found nothing:

::

    split nets: 1 tie_spare_g097_4_net
    antenna pins: 1 hold20380/A
    diode mend_diode_0 at 1509.6 1198.26 um under the Metal2 of hold20380/A, free site 0
    split net tie_spare_g097_4_net: spare_g097_xnor2_1_0 moved to 381.12 1946.7 um
    cells moved to make room 3
    nets rerouted 4, diodes added 1, router violations 0, antenna nets after 0
    0 nets of build/flow/5_5_check_typ.spef are split

Two earlier tries on a copy of the database did not mend the antenna: a diode on the nearest
free site 13.8 um away, and one abutting the gate, were both joined on Metal3. Moving the tie
cell or the ``xnor2`` by one site left the net split.

Sign-off
--------

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` at 07f5742:

::

    PASS  antenna      1 of 1 items passed, 81 s
    PASS  parasitics   3 of 3 items passed, 111 s
    PASS  electrical   19 of 19 items passed, 111 s
    PASS  slack        42 of 42 items passed, 112 s
    PASS  clocks       19 of 19 items passed, 174 s
    PASS  routing      6 of 6 items passed, 421 s
    PASS  power        5 of 5 items passed, 550 s
    PASS  lvs          24 of 24 items passed, 1548 s
    PASS  drc          3 of 3 items passed, 3398 s
    SIGNOFF PASS quelea: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff``:

::

    SCAN SHIFT PASS: 8 chains, 46775 bits checked
    XCHECK PASS: no output unknown after reset
    PASS clock trees at the slow corner
    PASS clock trees at the typ corner
    PASS clock trees at the fast corner
    worst current density ratio 0.1726 (VDD, Metal1)
    PAD LIST PASS: 81 pads
    TM2 SPACING PASS: 188 wide shapes judged in 4280 TopMetal2 shapes (272 merged, 0 IND), closest 5.00 um
    NETLIST BENCH PASS: rtl frame_rate_kfps 32.557 writeback_cycles 6
    NETLIST BENCH PASS: 6_final.v frame_rate_kfps 32.557 writeback_cycles 6
    6_final.odb: 3881 tie cells serve 13512 pins, at most 8 a cell, farthest 59.5 um (reach 60 um)
    SPARE CHECK PASS: 123 groups, 1599 cells, farthest logic cell 145.8 um (reach 150 um)
    func mode, slow corner: no pin over its slew, capacitance or fanout limit; slowest edge 0.998 ns at place16725/A
    shift mode, slow corner: no pin over its slew, capacitance or fanout limit; slowest edge 0.998 ns at place16725/A
    This run: 45.223 mW, off by 0.0000% and 0.0000% (limit 0.1%).
    make signoff: the signoff command and every own check passed

The netlist bench's frame rate times three frames between two record launches and carries the
record path's jitter, so it is not a rate that a 100 MHz ``rx_clk`` can carry. What it shows is
that the chip takes every beat of the workload's gapless frames, with no receive overflow and
no dropped event, which is 32,552 frames/s at 100 MHz.

The release run, on the same database in ``build/flow/signoff-release``:

::

    PASS  slack        42 of 42 items passed, 518 s
    PASS  clocks       19 of 19 items passed, 551 s
    PASS  power        5 of 5 items passed, 620 s
    PASS  lvs          24 of 24 items passed, 1453 s
    PASS  drc          3 of 3 items passed, 3485 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS quelea: 30 passed; not applicable: frozen, rebuilt, levels, faults

The twin
--------

Run r29c built 07f5742 from a fresh clone with an empty build folder (``make gds THREADS=7``).
Its databases equal r29's at every stage compared (``3_place.odb``, ``5_2_route.odb``,
``5_4_drv_route.odb``, ``5_5_mend.odb``, ``6_final.odb`` and ``6_final.def``), and its mend stage
wrote the same report. ``make base-compare BASE_BUILD=/var/cache/quelea/r29/flow`` in r29c's
clone printed:

::

    base-compare: the final databases are equal byte for byte
    PASS  frozen       22 of 22 items passed, 56 s
    base-compare: the GDS files hold the same cells, instances and shapes

Against r28
-----------

.. list-table:: r28 (release 1.3) and r29 (release 1.4)
   :header-rows: 1

   * - item
     - r28
     - r29
   * - setup, func, slow
     - +0.950 ns, ``u_bank1_3.read_data_q[11]`` from its sram
     - +0.967 ns, ``u_bank1_2.read_data_q[49]`` from its sram
   * - hold, worst
     - +0.1003 ns (func, fast); shift +0.1079 ns
     - +0.0994 ns (func, fast), ``u_classifier.g_fields[11].fields_q[1]`` to
       ``g_fields[12].fields_q[1]``; shift +0.1003 ns
   * - setup, shift, slow
     - +18.88 ns, ``ev_data[1]``
     - +18.72 ns, ``ev_data[0]``
   * - ``power_mw``, ``clock_power_mw``
     - 44.904 mW, 9.008 mW
     - 45.223 mW, 9.202 mW
   * - logic cells, placed cells
     - 31,324, 49,498
     - 31,505, 49,858
   * - clock plan, slow: spread, srams ahead, gated
     - 0.230 ns, 0.674 to 0.804 ns, +0.024 ns
     - 0.219 ns, 0.667 to 0.798 ns, +0.001 ns
   * - receive bus at the pins, slow: setup, hold
     - +3.14 ns, +0.41 ns
     - +1.62 ns, +0.44 ns
   * - IR drop, current density ratio
     - 0.25% (2.96 mV), 0.159
     - 0.22% (2.68 mV), 0.173
   * - spare groups, tie cells, slowest data edge
     - 128 groups (3.82%), 3,913 tie cells, 0.974 ns
     - 123 groups (3.66%), 3,881 tie cells, 0.998 ns

The lane change adds 181 logic cells. The receive bus lost 1.5 ns of setup at its pins: the
hold repair put two delay cells (``hold18631`` and ``hold20567``, 0.69 and 0.67 ns at the slow
corner) between the pad of ``rx_data[5]`` and its capture register, which still leaves 1.62 ns. The bus plan and the board timing
sheet come from ``make bus-report`` on r29's final database.

Not checked in this run: the rebuild of the earlier releases, and other thread counts.
