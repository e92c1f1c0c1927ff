r22: whole run with the routed clock balancing fixed: clock plan met, setup and hold short
==========================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 7804fe2 with
an empty build folder. The flow is r21's with the balancing of 90be132 (chain step timed with
its wire, the cell next to a node sized by its load, fewest cells, three rounds) and 7804fe2
(global routes for the balancing's nets, the reroute's check for nets without wires).

Clock plan
----------

The first round put 24 delay cells ahead of 20 nodes, and 5 ahead of sram buffers. The second
and third rounds found the tree settled and added nothing:

::

    before: 6247 registers of clk from 2.830 to 3.341 ns, spread 0.511 ns, mean 3.098 ns
    registers: 24 delay cells at 20 nodes, planned 3.108 to 3.355 ns, mean 3.222 ns
    before: 6247 registers of clk from 3.062 to 3.341 ns, spread 0.279 ns, mean 3.199 ns
    settled: spread and leads within the aims, nothing added

``tests/check_clock_tree.tcl`` on the final database (run by hand while sign-off ran) passed at
every corner:

.. list-table:: r22, routed and extracted
   :header-rows: 1

   * - item
     - slow
     - typical
     - fast
   * - spread of all registers of ``clk``
     - 0.280 ns
     - 0.169 ns
     - 0.139 ns
   * - gated against plain registers
     - -0.024 ns
     - +0.003 ns
     - +0.020 ns
   * - srams ahead of all registers
     - 0.695 to 0.800 ns
     -
     -
   * - receive capture tree after the pad, spread
     - 1.169 ns, 0.052 ns
     - 0.746 ns, 0.037 ns
     - 0.507 ns, 0.028 ns
   * - worst clock pin slew
     - 0.182 ns
     - 0.112 ns
     - 0.075 ns

None of the 29 balancing nets was left open. ``make signoff`` ended with ``make signoff: the
signoff command and every own check passed``: scan shift, four-state reset, clock trees,
floorplan, current density, pad list, TM2.bR, the netlist bench (32.557 kframes/s, write-back
6 cycles on RTL and on the final netlist), the tie check (3,336 tie cells, farthest pin 49.4 um
from its tie) and the power split (289 hold cells: 161 from the tree stage, 127 from the ECO,
one removal delay cell; 1,452 clock tree buffers and delay cells).

Setup and hold short of the targets
-----------------------------------

Sign-off printed ``SIGNOFF PASS quelea: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` (45.079 mW, clock network 8.819 mW, DRC 0), but its worst setup in func at the
slow corner was +0.097 ns and its worst hold +0.044 ns at the fast corner, under the targets of
+0.42 and +0.08 ns:

::

    setup/func/slow_1p08V_125C 0.096597 ns (at least 0), u_core.u_lane1.word_q[3]_reg/Q to
        u_core.u_lane1.base0_step_q[11]_reg/D
    hold/func/fast_1p32V_m40C 0.044473 ns (at least 0), u_core.u_lane1.write_data_q[54]_reg/Q to
        u_core.u_bank1_0.u_sram.u_macro/A_DIN[54]

OpenSTA on the final database, run by hand while sign-off ran, had read the same figures:

::

    u_core.u_lane1.base0_step_q[11]_reg/D   10.81   10.72    0.10 (MET)     setup, slow
    u_core.u_bank1_0.u_sram.u_macro/A_DIN[54] 1.39   1.44    0.04 (MET)     hold, fast
    u_core.u_bank0_1.u_sram.u_macro/A_DIN[0]  1.41   1.48    0.07 (MET)     hold, fast

The setup path has two single-drive gates each driving a long wire to a repeater at its far
end:

::

         0.131    1.676    1.348    7.521 ^ _53846_/Y (sg13g2_xnor2_1)
         0.093    1.402    1.162    9.956 ^ _53939_/Y (sg13g2_o21ai_1)

The ECO's setup repair had read +0.428 ns before its routing; it resizes but cannot rebuffer a
routed net (``RSZ-0075 makeBufferedNet failed``). The hold misses are the srams' data inputs,
which the ECO had repaired to its 0.10 ns margin before the new cells were routed. Commit
2201ec2 puts a ``sg13g2_buf_8`` beside every driver whose edge exceeds 0.6 ns on a path under
the 0.5 ns margin (10 on this run's database, and the session then read +0.511 ns before
routing), and runs the four repair sessions a second time on the extraction of the first
round's routed result. Run r23 is the whole run of that commit.
