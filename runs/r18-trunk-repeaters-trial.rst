r18: trial of repeaters on long clock wires, to detailed routing
===============================================================

Commit bb1b0a0 took r17's placement (the same commit's placement, rebuilt in a development
build) through the tree, global routing and detailed routing with ``make route THREADS=7``. The
routed database was extracted with the ECO's own script and timed with
``tests/check_clock_tree.tcl`` at the slow corner. The trial gave every clock wire of the new
tree over 400 um repeaters at equal steps between driver and load (71 ``sg13g2_buf_8``), and
moved the top of the gates' tree beside the hub, so that the root's net is one trunk down the
gap. Nothing else ran; commit d85228b returns the flow to r17's tree.

::

    clk          all_registers    6247    3.002    3.207    3.466     0.464
    clk          gated            4014    3.002    3.188    3.434     0.432
    clk          register         2233    3.107    3.242    3.466     0.359
    clk          sram               12    2.365    2.431    2.493     0.128
    registers of clk spread over 0.464 ns (limit 0.35 ns at the slow corner)
    gated registers arrive -0.055 ns from the plain ones on average
    rx_clk capture registers 1.180 ns after the pad's output, spread 0.059 ns

.. list-table:: Tree stage's estimate against extraction, slow corner
   :header-rows: 1

   * - item
     - r17, estimate
     - r17, extracted
     - r18, estimate
     - r18, extracted
   * - mean of all registers of ``clk``
     - 3.363 ns
     - 2.987 ns
     - 3.200 ns
     - 3.207 ns
   * - srams ahead of the registers
     - 0.730 to 0.817 ns
     - 0.331 to 0.533 ns
     - 0.743 to 0.813 ns
     - 0.714 to 0.842 ns
   * - spread of all registers
     - 0.105 ns between group means
     - 0.330 ns
     - 0.118 ns between group means
     - 0.464 ns

The repeaters made the estimate agree with extraction on the trunks, and the srams' lead stayed
inside the clock plan. They were also put on long wires inside the balanced trees, below the
level that the matching evens out, so branches of one group now differ by a repeater or two:
the gated registers spread over 0.432 ns and all registers over 0.464 ns. A next trial would
put repeaters on the trunks only (the root's net, the hub's and the distributors' nets, the
rows' mouths and the srams' branches) and leave the balanced trees as r17 built them; it has
not been run.
