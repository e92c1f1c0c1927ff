r16: clock estimate with the averaged figures of Metal2 to Metal5, stopped in the ECO
====================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 12ad612 with an
empty build folder: clock nets on Metal2 to Metal5, their estimate with the averaged figures of
those four layers, and the released rule for long branches of the receive, SPI and event trees.
It was stopped in the ECO once the routed database had been timed with the ECO's extraction.

By estimate the tree stage matched the register groups within 0.119 ns and the srams at 0.742
to 0.816 ns ahead. The repair after the tree added 212 hold cells, and global routing had no
overflow with setup at +0.460 ns (``u_lane1.base0_step_q[11]``).

Routed, with the ECO's slow-corner extraction::

    clk          all_registers    6247    2.567    2.737    2.945     0.378
    clk          gated            4014    2.567    2.700    2.819     0.252
    clk          register         2233    2.634    2.803    2.945     0.310
    clk          sram               12    2.324    2.366    2.427     0.103
    FAIL the registers of clk spread over 0.378 ns, over 0.35 ns
    FAIL u_core.u_bank0_1.u_sram.u_macro/A_CLK is 0.310 ns ahead of the registers, not 0.5 to 0.9 ns
    gated registers arrive -0.104 ns from the plain ones on average
    rx_clk capture registers 1.179 ns after the pad's output, spread 0.058 ns

The srams led by 0.310 to 0.413 ns, and sram inputs missed hold by up to 0.317 ns at the slow
corner before the ECO. Along one register's clock path the trunk from the root to the hub took
0.584 ns by estimate and 0.370 ns extracted, while each of the three lowest levels took about
0.04 ns more extracted than estimated: the long trunks are routed on the upper layers and the
leaves on Metal2 and Metal3, which no single figure for all clock wires describes. The srams'
branches, mostly long nets, were estimated within 0.02 ns.

Setup read -1.510 ns at ``u_lane1.base0_step_q[11]`` before the ECO and -0.277 ns after it,
with the same lane 1 paths as in r14 and r15. Their logic sits in the south channel west of the
gap, and its cells were placed further west than in r13 (the ``base0_step_q`` flops at x = 702
to 1,028 um against 1,382 to 1,472 um), so single-drive cells drive 100 to 140 fF of wire.

Commit d412703 returns the clock estimate to the platform's figures, with which r14's srams
stayed inside the plan, and rounds the matching's last steps to the nearest delay buffer.
The receive capture tree is back inside its 1.3 ns (1.179 ns).

Not run: the ECO's last steps, sign-off, DRC and LVS.
