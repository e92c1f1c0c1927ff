r21: whole run with clock balancing on the routed database: open nets, spread 0.356 ns
=======================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit dff8376 with
an empty build folder. The flow is r19's tree (repeaters on the trunks) with two rounds of
``flow/clock_balance.tcl`` ahead of the ECO's timing sessions and a hold margin of 0.05 ns at
the tree stage. During sign-off's decks the make was ended by a kill meant for another run, so
the own checks of ``make signoff`` did not run; sign-off itself ran to its end and printed
SIGNOFF FAIL. The clock-tree check was run by hand on the final database.

Sign-off
--------

Every group passed except three, all on the same 45 nets:

::

    FAIL  parasitics   0 of 3 items passed, 138 s
            fail slow_1p08V_125C: 45 of 43435 loaded nets have no or partial parasitics
            (unrouted or open?): clk_balance_29_net, clk_balance_78_net, ...
    FAIL  routing      5 of 6 items passed, 530 s
            fail opens: 45 of 43500 signal nets open: clk_balance_78_net (clk_balance_78/X on
            Metal1 at 1103.535 1709.480 um does not reach clk_band_0_77/A), ...
    FAIL  lvs          23 of 24 items passed, 1172 s
            fail opens: 45 opens: clk_balance_31_net is in 2 pieces, ...

``slack`` (42 of 42), ``clocks`` (19 of 19), ``electrical`` (19 of 19), ``power``, ``ir``,
``gatesim``, ``bench``, ``equiv``, ``crossings``, ``mutants`` and ``drc`` passed. Sign-off read
45.213 mW, setup +0.120 ns at ``u_lane1.base0_step_q[11]`` and hold +0.063 ns at the fast
corner, with the open nets' wires missing from its timing. The 45 nets are delay
cells' outputs of the balancing. The balancing session made them without an incremental global
route, so they had no guides, and the ECO's detailed routing left them without a wire and
reported no violation. Commit 7804fe2 routes them globally in the balancing session, as the
repair sessions do, and makes ``flow/eco_route.tcl`` stop on any touched net left without
wires. A round on r21's routed database with that commit left none of its 29 new nets open.

Clock tree
----------

::

    clk          all_registers    6247    3.209    3.353    3.566     0.356
    clk          gated            4014    3.209    3.369    3.566     0.356
    clk          register         2233    3.215    3.324    3.448     0.233
    registers of clk spread over 0.356 ns (limit 0.35 ns at the slow corner)
    gated registers arrive +0.044 ns from the plain ones on average
    FAIL the registers of clk spread over 0.356 ns, over 0.35 ns

The srams led by 0.682 to 0.800 ns, inside the plan. The first round brought the spread from
0.511 to 0.271 ns. The second round found a lead of 0.635 ns, raised its window by 0.11 ns and
put 61 cells ahead of register groups; one ``sg13g2_buf_1`` ahead of the gates' top buffer
(``sg13g2_buf_16``, 16 fF of input) delayed 1,466 registers by 0.227 ns against the 0.119 ns
planned, and the latest registers went from 3.361 to 3.561 ns. The cells of a chain also took
0.12 to 0.15 ns each when routed, against the 0.092 ns of an unwired cell. Commit 90be132 sizes
the cell next to a node by the node's input capacitance, times the chain's step with 6 fF of
wire (0.140 ns), moves a node only as far as its earliest register needs, and adds a third
round. On r21's routed database that flow's first round gave 0.279 ns and leads of 0.692 to
0.793 ns after routing and extraction, and the second and third rounds found it settled.

Cells and slack
---------------

.. list-table:: r21
   :header-rows: 1

   * - figure
     - value
   * - hold cells
     - 307: 161 from the tree stage, 145 from the ECO, one removal delay cell
   * - tie cells
     - 3,336
   * - balancing delay cells
     - 112
   * - setup, func, slow, after the ECO's setup repair (new nets unextracted)
     - +0.432 ns at ``u_lane1.base0_step_q[11]``
