r11: whole run with the gated registers matched to their extracted offset
========================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 37e9652 with an
empty build folder: every stage from synthesis to the views, then ``signoff run`` and every own
check. The commit changed only the clock tree's matching in ``flow/cts.tcl`` against r10's
sources (after the fill and pad-strap fixes of d3c19a8). It decided two things: the decks' DRC
now passes with no marker, and the gated registers sit beside the plain ones, but the srams'
lead fell below the clock plan at one sram.

.. image:: img/r11-routed.png
   :width: 400

The tool's verdict and the failed own check::

    FAIL  drc          3 of 4 items passed, 3037 s
            fail pending/*: nothing fails under the pending row quelea:drc: remove the row
    SIGNOFF FAIL quelea (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
    FAIL u_core.u_bank1_4.u_sram.u_macro/A_CLK is 0.461 ns ahead of the registers, not 0.5 to 0.9 ns

The deck itself passed (863 rules and the density checks, ``drc_violations`` 0): the fill of
d3c19a8 removed GFil.c and the pad straps' clearance removed TM1.b. The only failed item is the
pending row ``quelea:drc``, which the run's own pending file still held and which nothing failed
under. The row was removed on main while r12 was in detailed routing (commit 27d8eb5).

Clock tree
----------

``tests/check_clock_tree.tcl`` placed the placement estimate of r10's tree beside the routed
extraction on the same database. The gated registers read 0.058 ns after the plain ones by
estimate and 0.178 ns after by extraction at the slow corner (0.050 and 0.132 ns typical, 0.035
and 0.093 ns fast); r10's tree had been matched within the estimate's 0.12 ns step. Routed clock
nets that cross the sram rows run round the srams, up to four times their bounding box
(``clknet_7_64__leaf_clk_tree_regs``: 1,587 um routed, 401 um bounding box), which the
estimate cannot see, and no single clock wire RC reproduced the extracted offset (Metal2 to
Metal4 and the average extracted RC of the clock nets all gave 0.025 to 0.070 ns). The matching
of 37e9652 aims the estimate at -0.12 ns and tries other buffer sizes on the roots' delay cells
after the coarse 0.12 ns steps. By estimate at the tree stage: -0.104 ns slow.

.. list-table:: Clock plan, routed and extracted (``make clock-check``)
   :header-rows: 1

   * - item
     - r10
     - r11
   * - gated against plain registers, slow / typical / fast (at most 0.10 ns)
     - +0.178 / +0.132 / +0.093 ns
     - +0.033 / +0.040 / +0.030 ns
   * - srams ahead of all registers of ``clk``, slow (0.5 to 0.9 ns)
     - 0.566 to 0.823 ns
     - 0.461 to 0.755 ns, ``u_bank1_4`` under
   * - clock skew over all registers of ``clk``, slow
     - 0.816 ns
     - 0.824 ns
   * - worst clock pin slew, typical (at most 0.150 ns)
     - 0.065 ns
     - 0.068 ns

Cause of the new miss: the matching counted the srams' lead from the plain registers alone,
while the clock plan and the check count it from all registers of ``clk``. With the gated
registers 0.15 ns earlier than in r10, the mean of all registers came 0.09 ns closer to the
srams. The per-sram gap between estimate and extraction also varies: 0.07 to 0.10 ns for the
srams next to the band and 0.16 to 0.25 ns for the outer ones (bank 4 and 5 of each lane), whose
branch wires run round the middle row's sram (``clkbuf_repeat_99_net``: 887 um routed, 500 um
bounding box). Fix (68269c6): the matching counts the lead from all registers and aims its mean
at 0.87 ns by estimate, 0.13 ns above the 0.74 ns wanted, which r11's differences put at 0.55
to 0.85 ns routed; its fine step tries every delay cell ahead of the roots. On r11's placement
the tree stage then reads leads of 0.804 to 0.912 ns and a gated offset of -0.108 ns by estimate.

Other figures
-------------

.. list-table:: r10 and r11
   :header-rows: 1

   * - item
     - r10
     - r11
   * - setup, worst (func, slow)
     - +1.092 ns
     - +1.038 ns, ``u_core.u_lane1.word_q[3]_reg`` to ``noise_step_q[3]_reg``
   * - hold, worst (fast, func and shift)
     - +0.078 ns
     - +0.074 ns, ``u_core.u_lane0.write_data_q[23]_reg`` to ``u_bank0_0`` ``A_DIN[23]``
   * - shift setup (slow)
     - +18.96 ns
     - +18.96 ns
   * - DRC
     - GFil.c 3, TM1.b 1
     - 0 markers
   * - electrical, routing, LVS, clocks
     - 19/19, 6/6, 24/24, 19/19
     - 19/19, 6/6, 24/24, 19/19
   * - port skew, ``clk`` func slow (at most 0.5 ns)
     - 0.167 ns
     - 0.204 ns
   * - IR drop, power
     - 0.39%, 67.5 mW
     - 0.36% (4.35 mV), 67.46 mW
   * - wire length
     - 3.499 m
     - 3.489 m
   * - logic cells, registers
     - 32,785, 6,669
     - 32,784, 6,669

Own checks: scan shift (8 chains, 46,715 bits), X check, floorplan (8 items), current density
(worst ratio 0.45, VDD Metal1), pad list (81 pads), TM2.bR (188 wide shapes, closest 5.00 um)
and the netlist bench (RTL and routed netlist 32.557 kframes/s, write-back 6 cycles) passed,
each with its failing copy; the clock-tree check failed at the slow corner as above and passed
at the typical and fast corners. ``make signoff`` ended with ``make signoff: failed: signoff
clock-check``.
