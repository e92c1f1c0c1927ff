r20: trial of clock balancing on r19's routed database
=====================================================

Run r19 left the registers of ``clk`` spread over 0.490 ns at the slow corner, routed and
extracted, while its tree stage had matched them within 0.265 ns by placement estimate. This
trial compared the two per group on r19's databases, wrote ``flow/clock_balance.tcl`` and ran
one round of it on r19's routed database (``5_2_route.odb`` and the ECO's slow extraction),
then ``flow/eco_route.tcl`` on the touched nets and a fresh extraction. The ECO's timing
sessions were run once on the result, to count hold cells; sign-off, DRC and LVS were not run.

Cause
-----

Every clock gate's group extracted 0.10 to 0.23 ns earlier than its estimate, and the largest
register groups 0.05 to 0.13 ns later. The gates' own tree starts with one ``sg13g2_buf_16``
whose net reaches every gate over the whole core. By estimate its loads saw an edge of 0.34 to
0.43 ns, extracted 0.17 to 0.19 ns, so both the wire and the next buffer were timed slow:

::

    node                 estimate (arrival / slew)   extracted          difference
    clk_gates_0_4/A      1.818 / 0.415 ns            1.670 / 0.188 ns   -0.148 ns
    clk_gates_0_4/X      2.115 / 0.097 ns            1.901 / 0.098 ns   -0.214 ns
    g_gate[16] GCLK      2.421 ns                    2.210 ns           -0.211 ns

The same cause, one resistance per micron for every clock wire in the estimate against upper
layers for the router's long wires, had put the srams' lead short in r17. A better estimate
would still leave the groups' own routing, so the fix times the routed database itself.

Fix and result
--------------

One round, with the script's first aims (a lead of 0.70 ns, srams trimmed above 0.78 ns), put 47 delay cells (``sg13g2_buf_1``, 0.118 ns each at the slow corner) ahead of 37
tree nodes and 17 ahead of sram buffers. After the reroute (0 router violations) and a fresh
extraction:

.. list-table:: r19's routed database, slow corner, extracted
   :header-rows: 1

   * - figure
     - r19
     - after one round
   * - registers of ``clk``
     - 2.886 to 3.377 ns, spread 0.490 ns
     - 3.107 to 3.381 ns, spread 0.274 ns
   * - srams ahead of the registers' mean
     - 0.668 to 0.801 ns
     - 0.616 to 0.736 ns

The ECO's timing sessions on the balanced database then added 104 hold cells (85 at the fast
corner in func, mostly on the data inputs of the three srams with the shortest lead) to r19's
309 from the tree stage. So the flow of dff8376 aims the routed lead at 0.74 ns, adds a second
round, lowers the tree stage's hold margin to 0.05 ns and keeps 0.10 ns in the ECO. A second
round on this database was planned by the script (the srams' lead under 0.68 ns moves the
window up by 0.12 ns, 73 cells) but not routed. Run r21 is the whole run of that flow.
