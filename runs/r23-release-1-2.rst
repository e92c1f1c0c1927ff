r23: release 1.2, whole run: SIGNOFF PASS and every own check
=============================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 2201ec2 with
an empty build folder: every stage from synthesis to the views, then ``signoff run`` and every
own check. ``signoff run --release`` then ran on the same database in a folder of its own. The
flow is r22's with the ECO's buffers beside weak drivers of long wires and its second round of
timing repairs.

.. image:: img/r23-routed.png
   :width: 400

::

    PASS  slack        42 of 42 items passed, 74 s
    PASS  clocks       19 of 19 items passed, 100 s
    PASS  power        5 of 5 items passed, 275 s
    PASS  routing      6 of 6 items passed, 443 s
    PASS  lvs          24 of 24 items passed, 861 s
    PASS  drc          3 of 3 items passed, 2828 s
    SIGNOFF PASS quelea: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed:

::

    SCAN SHIFT PASS: 8 chains, 46715 bits checked
    XCHECK PASS: no output unknown after reset
    PASS clock trees at the slow corner
    PASS clock trees at the typ corner
    PASS clock trees at the fast corner
    worst current density ratio 0.2303 (VSS, Metal1)
    PAD LIST PASS: 81 pads
    TM2 SPACING PASS: 188 wide shapes judged in 4280 TopMetal2 shapes (272 merged, 0 IND), closest 5.00 um
    NETLIST BENCH PASS: rtl frame_rate_kfps 32.557 writeback_cycles 6
    NETLIST BENCH PASS: 6_final.v frame_rate_kfps 32.557 writeback_cycles 6
    6_final.odb: 3336 tie cells serve 9818 pins, at most 8 a cell, farthest 49.4 um (reach 60 um)
    This run: 45.096 mW, off by 0.0000% and 0.0000% (limit 0.1%).
    make signoff: the signoff command and every own check passed

The release run:

::

    PASS  slack        42 of 42 items passed, 90 s
    PASS  clocks       19 of 19 items passed, 138 s
    PASS  power        5 of 5 items passed, 418 s
    PASS  lvs          24 of 24 items passed, 897 s
    PASS  drc          3 of 3 items passed, 2693 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS quelea: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against the baseline
--------------------

.. list-table:: r13 (release 1.1) and r23 (release 1.2), sign-off figures
   :header-rows: 1

   * - item
     - r13
     - r23
     - change
     - target
   * - ``power_mw``
     - 67.508
     - 45.096
     - -33.2%
     - at least 20% lower: met
   * - ``clock_power_mw``
     - 26.277
     - 8.822
     - -66.4%
     - at least 50% lower: met
   * - ``sequential_power_mw``
     - 19.482
     - 14.769
     -
     -
   * - ``combinational_power_mw``
     - 5.361
     - 5.115
     -
     -
   * - ``macro_power_mw``, ``pad_power_mw``, leakage
     - 8.255, 8.133, 0.017
     - 8.254, 8.136, 0.015
     -
     -
   * - hold cells
     - 769
     - 295
     - -62%
     - at least halved: met
   * - tie cells
     - 7,334
     - 3,336
     - -55%
     - at least halved: met
   * - setup, func, slow
     - +1.145 ns
     - +0.655 ns, ``u_lane1.base1_step_q[8]``
     -
     - at least +0.42 ns: met
   * - setup, shift, slow
     - +18.78 ns, ``ev_data[0]``
     - +18.46 ns, ``ev_data[4]``
     -
     -
   * - hold, worst
     - +0.0725 ns
     - +0.1003 ns (func, fast), ``u_lane1.index_q[57]`` to ``u_lane1.event_data_q[40]``; shift +0.1011 ns
     -
     - at least +0.08 ns: met
   * - logic cells, placed cells
     - 32,784, 53,709
     - 31,324, 46,876
     -
     -
   * - IR drop, DRC
     - 0.37%, 0
     - 0.25% (3.05 mV), 0
     -
     -

Clock plan, routed and extracted (``make clock-check``):

.. list-table:: Clock plan, r13 and r23
   :header-rows: 1

   * - item
     - r13
     - r23
   * - spread of all registers of ``clk``, slow / typical / fast
     - 0.824 / 0.547 / 0.412 ns
     - 0.278 / 0.169 / 0.139 ns
   * - gated against plain registers, slow / typical / fast
     - +0.007 / +0.024 / +0.020 ns
     - -0.022 / +0.004 / +0.021 ns
   * - srams ahead of all registers, slow
     - 0.512 to 0.828 ns
     - 0.692 to 0.797 ns
   * - receive capture tree after the pad, slow
     - 1.176 ns
     - 1.167 ns
   * - worst clock pin slew, typical
     - 0.066 ns
     - 0.112 ns

The balancing's first round put 24 delay cells ahead of 20 tree nodes and 5 ahead of sram
buffers, and its second and third rounds found the tree settled, as in r22. In the ECO's first
round the setup session put ``sg13g2_buf_8`` beside 10 weak drivers and read +0.511 ns before
routing; its second round read +0.655 ns of setup and +0.031 ns of hold at the fast corner on
the fresh extraction, and added 12 cells for hold. Of the 295 hold cells, 161 come from the
tree stage, 127 from the ECO's first round, 6 from its second, and one is the reset
synchronizer's removal delay cell. The bus plan in the specification and the
board timing sheet in the integration guide give this run's figures (``make bus-report``).
