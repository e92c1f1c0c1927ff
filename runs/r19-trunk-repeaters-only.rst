r19: trial of repeaters on the clock trunks only, to detailed routing
====================================================================

The flow of commit ffc18dc with the tree stage of the trial commit aaaa18e (run from a scratch
clone; the committed trial also holds 2193d7f's removal of the reset synchronizer's old tie
cell, which does not touch the clock) went from synthesis through detailed routing with
``make route THREADS=12``. Its placement is that of 2193d7f (tie groups 40 um inside the reach),
so it is not r17's placement. The routed database was extracted with the ECO's own script and
timed with ``tests/check_clock_tree.tcl`` at the three corners. The trial put repeaters only on
the trunk nets (the root's, the hub's, the distributors', the rows' mouths' and the srams'),
34 ``sg13g2_buf_8`` in all, and started the gates' tree beside the hub. Nothing else ran; commit
f369c29 returns the flow to r17's tree.

::

    slow:  clk all_registers 6247  2.886  3.143  3.377  0.490
           gated registers arrive -0.071 ns from the plain ones on average
           FAIL the registers of clk spread over 0.490 ns, over 0.35 ns
    typ:   0.279 ns spread, gated -0.029 ns, PASS
    fast:  0.166 ns spread, gated -0.005 ns, PASS

The srams led the registers by 0.668 to 0.801 ns at the slow corner, inside the plan, and the
receive capture tree took 1.171 ns. The tree stage had matched the register groups within
0.117 ns and the srams at 0.716 to 0.787 ns by estimate; the repair after the tree added 309
hold cells, and global routing read setup at +0.988 ns.

With the trunks estimated well, the srams' lead held, but the registers spread over 0.490 ns,
more than r17's 0.330 ns. The cause was not found in this session: the groups' means are matched
within 0.12 ns by estimate, so some groups' own trees must extract faster or slower than
estimated by up to 0.3 ns. Not run: the ECO, sign-off, DRC and LVS.
