r15: clock nets on Metal4 and Metal5, stopped after routing
=========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit bd475df with an
empty build folder. Against r14 it kept the clock mux inputs out of the matching, raised the
global-route and ECO setup margins to 0.35 and 0.5 ns, and gave clock nets Metal4 and Metal5 in
the global route, with those layers' figures in the clock estimate. The run was stopped in the
ECO's routing, once the routed database had been timed with the ECO's own extraction.

Tree and repair
---------------

By estimate the tree stage matched the register groups within 0.117 ns and the srams at 0.743
to 0.788 ns ahead. The repair after the tree added 144 hold cells (r14: 340, r13: 690): with
the clock mux inputs at their own latency, the shift-mode repair added 29 and 14 cells at the
slow and fast corners, where r14 added 38 and 43. The ``rst_n`` pad still got five delay
cells (2.7 ns; seven in r14).
Global routing had no overflow and read setup at +0.552 ns.

Routed
------

The detailed router did not keep the clock nets on the upper layers: 60 mm on Metal2, 76 mm
on Metal3, 81 mm on Metal4 and 69 mm on Metal5. ``tests/check_clock_tree.tcl`` on the routed
database with the ECO's slow-corner extraction::

    clk          all_registers    6247    2.465    2.705    3.048     0.583
    clk          gated            4014    2.465    2.655    2.904     0.439
    clk          register         2233    2.557    2.795    3.048     0.491
    clk          sram               12    2.348    2.414    2.455     0.107
    FAIL the registers of clk spread over 0.583 ns, over 0.35 ns
    FAIL u_core.u_bank1_2.u_sram.u_macro/A_CLK is 0.250 ns ahead of the registers, not 0.5 to 0.9 ns
    FAIL gated registers are -0.140 ns off the plain ones, over 0.10 ns
    FAIL the rx_clk tree takes 1.310 ns to the capture registers, over 1.30 ns

With the srams' lead at 0.250 to 0.357 ns, 95 sram inputs missed hold at the slow corner (worst
-0.417 ns at ``u_bank0_0`` ``A_DIN[15]``), and the ECO added hold cells for them. Setup read
-1.197 ns at ``u_lane1.base0_step_q[10]`` from ``u_lane1.word_q[4]``, through an
``sg13g2_xnor2_1`` on 143 fF (1.46 ns) and two more single-drive cells on long wires; the ECO's
repair brought it to +0.067 ns, short of its 0.5 ns margin.

Cause and change
----------------

The global route's layer range does not bind the detailed router's choice for short clock
nets, so the estimate took figures of wires that were not routed. Commit 12ad612 returns clock
nets to Metal2 to Metal5 and estimates them with the figures of all four layers, and restores
the released rule for long branches of the receive, SPI and event trees.

Not run: the ECO's last steps, sign-off, DRC and LVS.
