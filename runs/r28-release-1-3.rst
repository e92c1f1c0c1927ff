r28: release 1.3, whole run and its twin: SIGNOFF PASS, every own check, --release
=================================================================================

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 6080e0b with
an empty build folder: every stage from synthesis to the views, then ``signoff run`` and every
own check. Its twin r28b ran ``make gds THREADS=7`` at the same time in a second fresh clone of
the same commit. ``signoff run --release`` then ran on r28's database in a folder of its own.
The flow is r26's with the receive and SPI clock muxes counted at their pad sites in the spare
plan, a group span of 60 um, and the scan shift check leaving the spares off its chains.

.. image:: img/r28-routed.png
   :width: 400

.. image:: img/r28-spares.png
   :width: 400

::

    PASS  electrical   19 of 19 items passed, 129 s
    PASS  slack        42 of 42 items passed, 132 s
    PASS  clocks       19 of 19 items passed, 194 s
    PASS  power        5 of 5 items passed, 482 s
    PASS  routing      6 of 6 items passed, 516 s
    PASS  lvs          24 of 24 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 3559 s
    SIGNOFF PASS quelea: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff``:

::

    SCAN SHIFT PASS: 8 chains, 46715 bits checked
    XCHECK PASS: no output unknown after reset
    PASS clock trees at the slow corner
    PASS clock trees at the typ corner
    PASS clock trees at the fast corner
    worst current density ratio 0.1590 (VSS, Metal1)
    PAD LIST PASS: 81 pads
    TM2 SPACING PASS: 188 wide shapes judged in 4280 TopMetal2 shapes (272 merged, 0 IND), closest 5.00 um
    NETLIST BENCH PASS: rtl frame_rate_kfps 32.557 writeback_cycles 6
    NETLIST BENCH PASS: 6_final.v frame_rate_kfps 32.557 writeback_cycles 6
    6_final.odb: 3913 tie cells serve 13658 pins, at most 8 a cell, farthest 53.9 um (reach 60 um)
    SPARE CHECK PASS: 128 groups, 1664 cells, farthest logic cell 145.8 um (reach 150 um)
    func mode, slow corner: no pin over its slew, capacitance or fanout limit; slowest edge 0.974 ns at fanout18415/A
    shift mode, slow corner: no pin over its slew, capacitance or fanout limit; slowest edge 0.974 ns at fanout18415/A
    This run: 44.904 mW, off by 0.0000% and 0.0000% (limit 0.1%).
    make signoff: the signoff command and every own check passed

The release run:

::

    PASS  slack        42 of 42 items passed, 148 s
    PASS  clocks       19 of 19 items passed, 189 s
    PASS  power        5 of 5 items passed, 515 s
    PASS  lvs          24 of 24 items passed, 1404 s
    PASS  drc          3 of 3 items passed, 3983 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS quelea: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base comparison
-------------------

Every stage's database of r28 and r28b has the same checksum (``3_place.odb``, ``5_2_route.odb``,
``6_final.odb`` and ``6_final.def`` were compared). ``make base-compare
BASE_BUILD=/var/cache/quelea/r28/flow`` in r28b's clone printed:

::

    base-compare: the final databases are equal byte for byte
    PASS  frozen       22 of 22 items passed, 62 s
    base-compare: the GDS files hold the same cells, instances and shapes

The frozen check (``signoff/base.toml``, r28's DEF as the start) kept ports, netlist, clock
tree, logic, placement, base layers, pins, pin order, outline and every layer from Metal1 to
TopMetal2 with its vias, and counted 0 cells added, removed, resized or moved and 0 nets
rerouted. The two GDS files have the same size and differ in 610 bytes, the time stamps of
their library and cell records. ``make bus-report`` ran in r28b's clone, so the bus plan and the
board timing sheet come from r28b's final database, which is r28's.

Against r23
-----------

.. list-table:: r23 (release 1.2) and r28 (release 1.3)
   :header-rows: 1

   * - item
     - r23
     - r28
     - target
   * - sign-off and own checks
     - SIGNOFF PASS 29, every own check
     - SIGNOFF PASS 29, every own check, ``make spare-check`` and ``make transition-check`` included
     - SIGNOFF PASS and every own check, the spare check included
   * - setup, func, slow
     - +0.655 ns, ``u_lane1.base1_step_q[8]``
     - +0.950 ns, ``u_bank1_3.read_data_q[11]`` from its sram
     - at least +0.42 ns: met
   * - hold, worst
     - +0.1003 ns (func, fast)
     - +0.1003 ns (func, fast), ``u_classifier.g_result[15].result_q[15]`` to
       ``g_result[16].result_q[15]``; shift +0.1079 ns
     - at least +0.08 ns: met
   * - setup, shift, slow
     - +18.46 ns, ``ev_data[4]``
     - +18.88 ns, ``ev_data[1]``
     -
   * - ``power_mw``
     - 45.096 mW
     - 44.904 mW (-0.43%)
     - at most 2% above r23: met
   * - ``clock_power_mw``
     - 8.822 mW
     - 9.008 mW (+2.11%)
     - at most 2% above r23 (8.998 mW): not met, 0.010 mW over
   * - spare cells
     - none
     - 128 groups, 1,664 cells, 24,850 um\ :sup:`2` (3.82% of the logic cells' area), every
       logic cell within 145.8 um of a group's centre
     - complete groups within 150 um of every logic cell
   * - tie cells
     - 3,336
     - 3,913: 3,278 serve logic pins only, 581 spare pins only and 54 both
     - beyond r23's only those the spares need: met (logic pins use at most 3,332)
   * - slowest data edge, slow corner
     - 2.008 ns (``u_lane1.start0_q[4]``, sign-off probe under the new limit)
     - 0.974 ns (``fanout18415/A``, func and shift, ``make transition-check``)
     - at most 1.0 ns on every data pin in both modes: met
   * - base-step registers, loss between global route and sign-off
     - 0.8 to 2.0 ns (r22)
     - none: each of the four groups gained 0.16 to 0.31 ns; worst sign-off slack +3.472 ns
       (lane 1 ``base0_step_q``)
     - at most 0.3 ns: met
   * - ECO buffers beside weak drivers
     - 10
     - 0 in all, none in the base-step cones
     - none on the base-step paths: met
   * - clock plan, slow: spread, srams ahead, gated
     - 0.278 ns, 0.692 to 0.797 ns, -0.022 ns
     - 0.230 ns, 0.674 to 0.804 ns, +0.024 ns
     - at most 0.35 ns, 0.55 to 0.85 ns, within 0.10 ns
   * - IR drop, DRC, LVS
     - 0.25%, 0, clean
     - 0.25% (2.96 mV), 0, clean
     - as in r23
   * - sustained rate, write-back, die
     - 32.557 kframes/s, 6 cycles, 8.738 mm\ :sup:`2`
     - 32.557 kframes/s, 6 cycles, 8.738 mm\ :sup:`2`
     - 32.5 kframes/s, 7 cycles, the locked outline

The clock network misses its target by 0.010 mW. ``make power-groups`` puts the whole
difference in the tree's buffers (8.824 mW against r23's 8.641 mW): their wire switching rose
from 2.864 to 2.976 mW, while the tree has 1,432 buffers and delay cells against r23's 1,452.
The tree's routed wire grew from 290 to 295 mm (r26 gave 9.001 mW on the same placement method),
since the channels held to 30% in global placement and the spare groups in the band spread
the registers of ``clk`` a little wider. No second or third attempt was made in this run's
time; the miss stays open.

``tests/base_step_table.py`` on r28's build:

::

    registers                 global route  sign-off  largest loss  endpoint of the largest loss
    lane 0 base0_step_q              3.326     3.554        -0.163  u_core.u_lane0.base0_step_q[6]_reg/D
    lane 0 base1_step_q              3.533     3.899        -0.314  u_core.u_lane0.base1_step_q[9]_reg/D
    lane 1 base0_step_q              3.100     3.472        -0.201  u_core.u_lane1.base0_step_q[3]_reg/D
    lane 1 base1_step_q              3.343     3.679        -0.290  u_core.u_lane1.base1_step_q[7]_reg/D
    ECO weak-driver buffers in the base-step cones: 0

The ECO's first timing session read +0.947 ns of setup on the extracted routed database before
its repairs (r23: -0.559 ns), sized up four ``scan_en`` buffers over the limit and put no buffer
beside a weak driver. Its second round changed nothing.
