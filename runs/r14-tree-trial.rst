r14: trial of the new clock tree, routed and extracted
====================================================

The new netlist (commit 09f861f: clock gates on the event queues and the register file, the
core held at 582 rows) with shared tie cells (69674a7) and the first version of the tree
builder and the scan order by clock gate was taken from placement to the final database with
``make final THREADS=8``, in a development build from the working tree between commits 3506e7e
and 27f5754. Before it, trials of the tree stage alone on the same placement compared leaves cut
in scan order with leaves split by place. Nothing of this run went to sign-off; its routed
clock trees decided the changes of commit bd475df. A clean-checkout run of 27f5754 was started
and stopped at global routing once these figures were read.

Tree stage
----------

.. list-table:: Tree stage trials, by placement estimate at the slow corner
   :header-rows: 1

   * - leaves
     - spread of all registers of ``clk``
     - clock cells, typical, default activity
     - hold cells after the tree
   * - release 1.1's tree (r13 rebuild)
     - 0.942 ns
     - 33.8 mW
     - 690
   * - runs of eight in scan order
     - 0.273 ns
     - 11.6 mW
     - 308
   * - split by place (kept)
     - 0.240 ns
     - 11.0 mW
     - 340

The scan order walked the flops of each clock gate together in both trials. Before that change
the shift-mode repair at the fast corner alone added 409 to 453 hold cells, against 43 after
it. Cutting leaves in scan order saved 32 hold cells but made the leaves longer and the tree
0.6 mW dearer, so the leaves are split by place.

Routed and extracted
--------------------

``make clock-check`` on the final database::

    clk          all_registers    6247    2.672    2.853    3.032     0.360
    clk          gated            4014    2.672    2.813    2.959     0.287
    clk          register         2233    2.809    2.923    3.032     0.223
    FAIL the registers of clk spread over 0.360 ns, over 0.35 ns
    FAIL gated registers are -0.109 ns off the plain ones, over 0.10 ns
    FAIL the rx_clk tree takes 1.331 ns to the capture registers, over 1.30 ns
    FAIL clock net clk_gated_3_0_40_net drives 12 pins, over 8

The registers arrived 0.4 ns earlier than the tree stage had estimated (mean 2.853 against
3.25 ns), and the srams 0.25 ns earlier, so the srams' lead shrank to 0.590 to 0.679 ns. The
clock wires were routed on Metal2 (77 mm), Metal3 (114 mm), Metal4 (65 mm) and Metal5 (31 mm),
whose mix has about 1.5 ohm/um against the 2.49 ohm/um that the platform's clock wire figures
give the estimate. The gated registers came out 0.109 ns ahead of the plain ones, which the
estimate had matched within 0.01 ns. The net with 12 pins was a leaf with four antenna diodes,
which sign-off does not count as loads.

The ECO read setup at -0.165 ns on ``u_lane1.base1_step_q[6]`` before its repair (+0.626 ns
at global routing) and +0.076 ns after it, with its margin of 0.05 ns: the path runs through
drivers of one unit on 90 to 120 fF of wire. Hold cells came to 408 in the final database.

The removal check of the core reset synchronizer read -0.01 ns after the tree's repair at the
slow corner, which ``repair_timing -hold`` does not repair, and the matching had delayed the
inputs of the receive and SPI clock muxes to the registers' latency. In test mode those
domains then clocked late, and the hold repair put 4.3 ns of delay cells on ``rst_n`` at its
pad, which left the ``rst_n`` to receive reset path 0.10 ns (4.72 ns in r13).

Changes that followed (commit bd475df and 27f5754)
--------------------------------------------------

* Clock nets route on Metal4 and Metal5 only, and the estimate takes those layers' figures.
* The clock mux inputs keep their own latency and are not matched.
* The global-route and ECO setup margins rise to 0.35 and 0.5 ns.
* The own clock-tree check does not count antenna diodes as loads.

Not run: sign-off, DRC, LVS and power on this database.
