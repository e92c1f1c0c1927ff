r32: release 1.6, a closed well takes up a lasting rise: SIGNOFF PASS, every own check
=====================================================================================

Release 1.6 carries commit aed6119, whose lane moves a baseline up by one eighth where a
positive residual lies below one step (design review, case 36), and commit 92991ea, whose
reset_core run holds the rises during the ``HOLDOFF`` frames that failed on release 1.5. The
flow is release 1.5's. Run r32 built 92991ea from an empty build folder with ``make gds
THREADS=7`` and judged it in the same folder with ``make signoff THREADS=7
SIGNOFF_FLAGS=--record``. Its twin r32c built the same commit from a fresh clone, side by side
with r32. ``signoff run --release`` ran on r32's database in a folder of its own, started five
minutes after the recorded run, and its record check compared the run with the
``runs/signoff.csv`` that the recorded run had written before it.

A first start at aed6119 was stopped during placement, because that commit's ``design.json``
named a thirteenth bench run and sign-off takes twelve. The new run joined reset_core (92991ea),
and both builds were started again from empty folders.

.. image:: img/r32-routed.png
   :width: 400

The lane change
---------------

Each lane registers the test that both residuals lie below one step (``settled_q``) beside its
two baseline steps in E4. The test comes from a mask of ``base_shift`` beside the shifter, and
a positive residual under the mask sets the step's lowest bit. Synthesis gives 31,542 logic cells against release 1.5's 31,536.
The base-step paths lost slack but keep plenty of it: at global route the worst is +2.51 ns
(``u_lane0.base0_step_q[0]``), against +2.81 ns in r31.

The chip bench at 92991ea passed every run, with coverage 100.0% of lines and 99.2% of
branches and mutants 93.3% and 95.0% (survivors 10, 14 and 90, as before). On the RTL of
release 1.5, with release 1.5's scenario files and the new reset_core file, only reset_core
fails:

::

    BENCH FAIL at 1537963.479 ns (reset_core): lane 0 record 54: seen 000000e000010de0562f, expected 000000e000010dc0562f
    BENCH FAIL: 5 errors, stopping

Sign-off
--------

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` at 92991ea:

::

    PASS  slack        42 of 42 items passed, 252 s
    PASS  power        5 of 5 items passed, 452 s
    PASS  clocks       19 of 19 items passed, 452 s
    PASS  routing      6 of 6 items passed, 518 s
    PASS  ir           2 of 2 items passed, 551 s
    PASS  lvs          24 of 24 items passed, 1272 s
    PASS  mutants      2 of 2 items passed, 1376 s
    PASS  drc          3 of 3 items passed, 2923 s
    SIGNOFF PASS quelea: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff``:

::

    SCAN SHIFT PASS: 8 chains, 46713 bits checked
    XCHECK PASS: no output unknown after reset
    PASS clock trees at the slow corner
    PASS clock trees at the typ corner
    PASS clock trees at the fast corner
    worst current density ratio 0.1672 (VSS, Metal1)
    PAD LIST PASS: 81 pads
    TM2 SPACING PASS: 188 wide shapes judged in 4280 TopMetal2 shapes (272 merged, 0 IND), closest 5.00 um
    NETLIST BENCH PASS: rtl frame_rate_kfps 32.557 writeback_cycles 6
    NETLIST BENCH PASS: 6_final.v frame_rate_kfps 32.557 writeback_cycles 6
    6_final.odb: 3898 tie cells serve 13630 pins, at most 8 a cell, farthest 50.7 um (reach 60 um)
    SPARE CHECK PASS: 127 groups, 1651 cells, farthest logic cell 144.6 um (reach 150 um)
    func mode, slow corner: no pin over its slew, capacitance or fanout limit; slowest edge 0.978 ns at fanout17537/A
    shift mode, slow corner: no pin over its slew, capacitance or fanout limit; slowest edge 0.978 ns at fanout17537/A
    This run: 44.481 mW, off by 0.0000% and 0.0000% (limit 0.1%).
    make signoff: the signoff command and every own check passed

The release run, on the same database in ``signoff-release``:

::

    PASS  drc          3 of 3 items passed, 2939 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS quelea: 30 passed; not applicable: frozen, rebuilt, levels, faults

The twin
--------

Run r32c built 92991ea from a fresh clone with an empty build folder. Its ``synth.v``,
``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``, ``5_4_drv_route.odb``, ``5_3_eco.odb``,
``6_final.odb`` and ``6_final.def`` equal r32's byte for byte. ``make base-compare
BASE_BUILD=/var/cache/quelea/r32/flow`` in r32c's clone printed:

::

    base-compare: the final databases are equal byte for byte
    PASS  frozen       22 of 22 items passed, 56 s
    base-compare: the GDS files hold the same cells, instances and shapes

Receive port skew
-----------------

Sign-off's receive port skew reads 0.491 ns at the slow corner, against at most 0.5 ns (r31:
0.368 ns). The capture registers keep their edge trees (1.537 to 1.582 ns from the pin), but
the fifo registers now arrive at 1.962 to 2.203 ns (r31: 1.908 to 2.026 ns), because the tree
stage sized 36 of the fifo tree's leaves ``sg13g2_buf_2`` and one ``sg13g2_buf_4`` (r31: 32
and 9), which moves the domain's mean to 1.929 ns:

::

    port_skew/func/slow_1p08V_125C/rx_clk: 0.49142 ns (at most 0.5), u_core.u_rx_capture.data_q[22]_reg/CLK at 1.438, mean 1.929

The check passes with 9 ps to spare. The flow sizes the leaves by load alone and does not look
at the port skew, so a later run can fail it. Nothing was changed for it in this release.

Against r31
-----------

.. list-table:: r31 (release 1.5) and r32 (release 1.6)
   :header-rows: 1

   * - item
     - r31
     - r32
   * - setup, func, slow
     - +0.909 ns, ``u_bank0_3.read_data_q[8]`` from its sram
     - +0.908 ns, ``u_bank1_3.read_data_q[9]`` from its sram
   * - hold, worst
     - +0.0978 ns (func, fast); shift +0.1015 ns
     - +0.1000 ns (shift, fast, ``u_bank0_5.read_data_q[4]`` to ``u_bank0_4.read_data_q[53]``); func +0.1004 ns
   * - setup, shift, slow
     - +18.80 ns, ``ev_data[0]``
     - +18.35 ns, ``ev_data[1]``
   * - ``power_mw``, ``clock_power_mw``
     - 44.303 mW, 8.353 mW
     - 44.481 mW, 8.638 mW (allowance 8.998 mW)
   * - tree buffers and delay cells (``make power-groups``)
     - 1,476 cells, 8.207 mW
     - 1,517 cells, 8.414 mW
   * - logic cells, placed cells
     - 31,536, 49,951
     - 31,542, 49,930
   * - clock plan: spread slow / typical / fast, srams ahead (slow), gated (slow)
     - 0.240 / 0.183 / 0.164 ns, 0.682 to 0.774 ns, +0.030 ns
     - 0.238 / 0.174 / 0.167 ns, 0.668 to 0.803 ns, +0.004 ns
   * - receive port skew, slow (sign-off, at most 0.5 ns)
     - 0.368 ns
     - 0.491 ns
   * - receive bus at the pins, slow: setup, hold
     - +3.12 ns, +0.44 ns
     - +3.13 ns, +0.43 ns
   * - IR drop, current density ratio
     - 0.21% (2.58 mV), 0.178
     - 0.22% (2.62 mV), 0.167
   * - spare groups, tie cells, slowest data edge
     - 123 groups, 3,869 tie cells, 0.994 ns
     - 127 groups, 3,898 tie cells, 0.978 ns

The clock network is 0.285 mW above r31, 0.207 mW of it in the tree buffers and delay cells,
of which there are 41 more. It stays 2.1% under release 1.2's 8.822 mW. The placement planned 123 spare
groups and added 4 for logic cells beyond 144 um of a planned group, so release 1.6 carries 127
groups (1,651 cells, 24,656 um2, 3.77% of the logic cells' area). The mend stage found no split
net and no antenna pin, so it passed the database on unchanged. The bus plan and the board
timing sheet come from ``make bus-report`` on r32's final database.

Not checked in this run: the rebuild of the earlier releases, and other thread counts.
