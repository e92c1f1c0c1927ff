r13: baseline of release 1.1 for power and cell recovery
========================================================

Release 1.1 (commit 9ba32fa) was rebuilt in a fresh clone with an empty build folder by
``make final THREADS=8``. ``signoff run --only power`` then judged the rebuilt database in a
folder of its own, and ``make power-groups`` split its result. ``tests/check_clock_tree.tcl``
timed the clock trees at the three corners on the extracted SPEF of the flow, and
``tests/hold_activity.py`` read the workload's activity. The rebuild is the database of r12:
the same ``power_mw`` and the same clock figures (spread, gated offset and sram leads) to the
last digit. The scripts of this record come from the later commits 09f861f and 3506e7e, which
read but do not change a database.

::

    PASS  power        5 of 5 items passed, 112 s
    figures: power_mw=67.508

Power by group
--------------

Power is sign-off's own computation: the typical corner (1.20 V, 25 C) with its Liberty, the
final netlist with its extracted parasitics, and the activity of the workload bench run on the
final netlist in ``func`` (``test=workload``, 235.7 us, 28,289 cycles of ``clk`` at 8.333 ns,
the sustained frame rate of 32.557 kframes/s). The activity covers every connected leaf pin
(158,407), clock pins included. Glitches are not counted. ``make power-groups`` repeats the
computation and matches sign-off's total to 0.0000%.

.. list-table:: Power by group, r13
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - srams
     - 12
     - 8.242
     - 0.008
     - 8.255
   * - clock network: tree buffers, delay cells and dummy loads
     - 2,247
     - 16.047
     - 10.148
     - 26.197
   * - clock network: clock gates and clock muxes
     - 37
     - 0.067
     - 0.013
     - 0.079
   * - clock network: clock pins of the registers
     - 6,672
     - 16.615
     - (in the tree)
     - 16.615
   * - registers apart from their clock pins
     - 6,672
     - 2.066
     - 0.797
     - 2.867
   * - combinational logic
     - 26,078
     - 0.524
     - 1.038
     - 1.565
   * - hold, design-rule and timing buffers
     - 7,042
     - 1.001
     - 2.792
     - 3.795
   * - pads
     - 438
     - 1.246
     - 6.887
     - 8.133
   * - total
     - 193,720
     - 45.807
     - 21.684
     - 67.508

Leakage is 0.017 mW in all. The switching power of a net is charged to its driver, so the clock
wires (5.35 mW) and the clock pins' capacitance are in the tree cells' switching column. The
registers' clock-pin power is their internal power in a second computation of the same session
in which every other pin of a register keeps its duty and has no toggles. An sram's clock pin
cannot be split off, since the macro's Liberty charges each access to ``A_CLK``. Sign-off's own
groups are clock 26.277, sequential 19.482, combinational 5.361, macro 8.255 and pad 8.133 mW:
its clock group is exactly the tree cells, gates and muxes, and its sequential group holds the
registers' clock pins. The pads that carry the clocks take 6.17 mW, most of it the ``ev_clk``
output into 8 pF.

Of the clock tree's 26.2 mW, 1,603 ``sg13g2_buf_16`` take 21.9 mW and 128 ``sg13g2_buf_8``
3.1 mW, and 473 of the tree builder's dummy loads take 1.1 mW.

Cells by kind
-------------

.. list-table:: Placed cells, r13
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - logic
     - 26,078
     - 235,957
   * - registers
     - 6,669
     - 423,621
   * - scan lockup latches
     - 3
     - 87
   * - clock tree buffers and delay cells
     - 1,774
     - 76,355
   * - clock tree dummy loads
     - 473
     - 6,599
   * - clock gates
     - 34
     - 1,049
   * - clock muxes
     - 3
     - 60
   * - hold cells
     - 769
     - 12,536
   * - design-rule and timing buffers
     - 6,273
     - 70,377
   * - antenna diodes
     - 4,299
     - 23,400
   * - tie cells
     - 7,334
     - 53,227

Clock latency
-------------

Latency from the ``clk`` port, routed and extracted. All registers are the plain and the gated
ones together, without the srams and the reset synchronizer.

.. list-table:: Clock latency, r13 (min / mean / max, spread, ns)
   :header-rows: 1

   * - group
     - slow
     - typical
     - fast
   * - plain registers
     - 2.304 / 2.555 / 3.085, 0.782
     - 1.462 / 1.632 / 2.008, 0.546
     - 0.980 / 1.108 / 1.393, 0.412
   * - gated registers
     - 2.261 / 2.562 / 2.868, 0.607
     - 1.460 / 1.656 / 1.841, 0.380
     - 0.991 / 1.128 / 1.249, 0.258
   * - all registers of ``clk``
     - 2.261 / 2.558 / 3.085, 0.824
     - 1.460 / 1.643 / 2.008, 0.547
     - 0.980 / 1.118 / 1.393, 0.412
   * - srams
     - 1.730 / 1.858 / 2.046, 0.316
     - 1.099 / 1.192 / 1.328, 0.229
     - 0.739 / 0.808 / 0.916, 0.176
   * - receive capture (from ``rx_clk``)
     - 1.563 / 1.579 / 1.591, 0.028
     - 0.991 / 1.003 / 1.011, 0.021
     - 0.658 / 0.668 / 0.675, 0.017

The check fails on this database, as it should: the registers of ``clk`` spread over 0.824 ns
at the slow corner against the new bound of 0.35 ns. The srams lead all registers by 0.512
(``u_bank1_4``) to 0.828 ns.

Registers that hold their value
-------------------------------

``tests/hold_activity.py`` on the same activity (the released RTL read for load enables) lists
the ungated registers of ``clk`` that change in under 5% of cycles. The largest are:

.. list-table:: Holding registers, r13
   :header-rows: 1

   * - register
     - flops
     - toggles per cycle (mean)
     - own power per flop (uW)
     - load enable in the RTL
   * - ``u_queue0.entry_q``, ``u_queue1.entry_q``
     - 672
     - 0.0002
     - 4.57
     - yes
   * - ``u_regs.centroid_q`` and the other settings
     - 200
     - 0
     - 5.2
     - yes
   * - ``u_regs`` counters
     - 96
     - 0.001 at most
     - 4.9 to 5.5
     - yes
   * - ``u_bank*.read_data_q``
     - 768
     - 0.04
     - 5.6 to 5.9
     - no, they load data or 0 every cycle
   * - ``u_rx_fifo.memory_q``
     - 296
     - 0.02
     - 4.06
     - yes, but on ``rx_clk``

The first three groups are gated by commit 09f861f. The read-data registers have no enable
and sit on the sram read path, and the receive FIFO is in the ``rx_clk`` domain; neither was
changed.

Not run here: DRC, LVS and the other sign-off groups, which r12 ran on the same database.
