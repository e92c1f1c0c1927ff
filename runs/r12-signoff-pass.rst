r12: whole run from a clean checkout, SIGNOFF PASS
==================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 68269c6 with an
empty build folder: every stage from synthesis to the views, then ``signoff run`` and every own
check. During global routing the clone was brought forward to 27d8eb5, which changed only
``signoff/pending`` (the ``quelea:drc`` row dropped after r11). Against r11 the run changed only
the clock tree's matching in ``flow/cts.tcl``: the srams' lead counts from all registers of
``clk`` and is aimed for the routed detours. ``signoff run --release`` then judged the same
database in its own folder: SIGNOFF PASS, 30 passed, the run's figures within 2% of
``runs/signoff.csv`` (record 17 of 17, drc 2,982 s).

.. image:: img/r12-routed.png
   :width: 400

The tool's verdict and the make target's last line::

    PASS  drc          3 of 3 items passed, 3097 s
    SIGNOFF PASS quelea: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: the signoff command and every own check passed
    (--release) SIGNOFF PASS quelea: 30 passed; not applicable: frozen, rebuilt, levels, faults

Clock tree
----------

The tree stage read, by estimate, a mean sram lead of 0.866 ns and a gated offset of -0.108 ns
(aims 0.87 and -0.12 ns), after two coarse rounds and one size swap (``clk_delay_5`` as
``sg13g2_buf_8``). The routed and extracted chip (``make clock-check``):

.. list-table:: Clock plan, r10 to r12, routed and extracted
   :header-rows: 1

   * - item
     - r10
     - r11
     - r12
   * - gated against plain registers, slow / typical / fast (at most 0.10 ns)
     - +0.178 / +0.132 / +0.093 ns
     - +0.033 / +0.040 / +0.030 ns
     - +0.007 / +0.024 / +0.020 ns
   * - srams ahead of all registers of ``clk``, slow (0.5 to 0.9 ns)
     - 0.566 to 0.823 ns
     - 0.461 to 0.755 ns
     - 0.512 to 0.828 ns
   * - clock skew over all registers of ``clk``, slow
     - 0.816 ns
     - 0.824 ns
     - 0.824 ns
   * - worst clock pin slew, typical (at most 0.150 ns)
     - 0.065 ns
     - 0.068 ns
     - 0.066 ns

The srams' lead came out 0.04 ns under the prediction of the r11 record at ``u_bank1_4``
(0.512 ns against 0.553 ns), so it passes with 0.012 ns to spare. The spread of 0.32 ns
between the srams is the detour of the outer srams' branches, which the estimate cannot see;
the matching centres the range but does not narrow it (listed in the README's known limits).

Figures
-------

.. list-table:: r10, r11 and r12
   :header-rows: 1

   * - item
     - r10
     - r11
     - r12
   * - verdict
     - FAIL (drc)
     - FAIL (stale pending row)
     - PASS, 29 passed
   * - setup, worst (func, slow)
     - +1.092 ns
     - +1.038 ns
     - +1.145 ns, ``u_core.u_lane1.word_q[25]_reg`` to ``off_threshold_q[13]_reg``
   * - hold, worst
     - +0.078 ns
     - +0.074 ns
     - +0.0725 ns (func, fast), ``u_core.u_event_tx.sequence_q[6]_reg`` to
       ``g_entry[11].entry_q[64]_reg``; shift +0.073 ns at ``u_bank0_4`` ``A_DIN[62]``
   * - shift setup (slow), worst register endpoint
     - +18.96 ns
     - +18.96 ns
     - +19.34 ns
   * - DRC
     - GFil.c 3, TM1.b 1
     - 0 markers
     - 0 markers, 3,097 s
   * - electrical, routing, LVS, clocks
     - 19/19, 6/6, 24/24, 19/19
     - 19/19, 6/6, 24/24, 19/19
     - 19/19, 6/6, 24/24, 19/19
   * - port skew, ``clk``, func slow (at most 0.5 ns)
     - 0.167 ns
     - 0.204 ns
     - 0.246 ns
   * - IR drop, power
     - 0.39%, 67.5 mW
     - 0.36%, 67.46 mW
     - 0.37% (4.39 mV, VSS), 67.51 mW
   * - wire length, placed cells, utilization
     - 3.499 m, 53,726, 55.9%
     - 3.489 m, 53,684, 55.9%
     - 3.495 m, 53,709, 55.9%
   * - logic cells, registers
     - 32,785, 6,669
     - 32,784, 6,669
     - 32,784, 6,669
   * - coverage, mutants
     - 99.6/98.7%, 93.3/95%
     - 99.6/98.7%, 93.3/95%
     - 99.6/98.7%, 93.3/95%

The shift row gives the worst register endpoint of sign-off's shift table at the slow corner.
The mode's worst, as sign-off reports it (``setup_slack_shift_slow_1p08V_125C_ns``), is
+18.78 ns at the output ``ev_data[0]`` from ``u_core.u_lane1.sample_q[19]_reg``, read on the r13
rebuild of the same database.

Hold is now set by a register-to-register path in the event queue at the fast corner
(+0.0725 ns), 7.5 ps under the ECO's repair margin of 0.08 ns; the ECO's timer and sign-off
differ by that much on this path. The lane-to-bank write data into the srams, which set hold in
r08 to r11, read +0.073 ns in shift and +0.132 ns typical.

Own checks: scan shift (8 chains, 46,715 bits), X check, clock trees at all three corners,
floorplan (8 items), current density, pad list (81 pads), TM2.bR (188 wide shapes, closest
5.00 um) and the netlist bench (RTL and routed netlist 32.557 kframes/s, write-back 6 cycles,
bound 7) passed, each with its failing copy.

Stage times on 8 threads: place 108 s, tree 298 s (the fine matching's trials), global route
332 s, detailed route 1,291 s, ECO route 520 s, GDS 302 s; ``signoff run`` 52 minutes, of which
the decks' DRC took 3,097 s.

The bus plan in the specification and the board timing sheet in the integration guide come
from this database: ``make bus-report`` in the r12 clone after the run, whose step on the placed
database failed as it must.
