r30: the lane's end rule and a smaller receive fifo tree: sign-off failed the receive port skew
===============================================================================================

Run r30 built commit 71fa6da's RTL (the end of a truncated pulse loads the baselines from the
sample, design review case 35) with the flow of f546aab, in which the tree stage resizes every
buffer under the receive fifo's tap by load instead of keeping the tree builder's
``sg13g2_buf_16``. It ran ``make gds views THREADS=7`` and then ``make signoff
SIGNOFF_FLAGS=--record``, which was stopped once the clocks check had failed.

What failed on the way
----------------------

Placement of the new netlist failed its own spare check:

::

    FAIL spare group spare_g119: a cell lies more than 60.0 um from its centre

The plan put the group's centre at (2,290, 1,810) um beside a macro, and legalization took two
of its cells 53 um down and the rest up to 60 um right. Commit f546aab lays such a group out
again at the mean place of its legalized cells and legalizes it once more. In r30 that took one
round (``spare groups laid out again: spare_g119 96.5 um``), and the check passed.

The first ECO route then stopped:

::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_g003_buf_2_0

Legalization of the repair cells had moved that spare gate, so its tie net was on the touched
list, and the stage marked the net for the router by reconnecting its first pin, the gate's
input. Commit 17d8d5a takes the first pin of a cell without dont_touch, as the mend stage did,
and 6ec0f38 moves that loop into one proc for both stages. The ECO stage was finished from
its failed step with the fixed script (the clock rounds before it had passed unchanged), and
its stamp was renewed. The mend stage found ``tie_spare_g097_4_net`` split again, as in r29,
and moved the same ``xnor2``.

Sign-off
--------

Every check that finished passed except one:

::

    PASS  slack        42 of 42 items passed, 148 s
    PASS  power        5 of 5 items passed, 308 s
    FAIL  clocks       18 of 19 items passed, 389 s
        fail port_skew/func/slow_1p08V_125C/rx_clk: 0.68032 ns (at most 0.5), u_core.u_rx_capture.data_q[21]_reg/CLK at 1.422, mean 2.102; 38 of 38 port registers over

``lvs`` and ``drc`` were stopped before they ended. The capture registers of ``rx_data`` are
port registers, and sign-off holds them within 0.5 ns of the mean arrival of all registers of
``rx_clk``, of which the fifo's are most. Clock arrivals at the slow corner on the final
databases with their extraction (an OpenSTA script outside the repository):

.. list-table:: Arrival of ``rx_clk`` at the registers, slow corner, from the clock port
   :header-rows: 1

   * - registers
     - r29
     - r30
   * - 38 capture registers
     - 1.527 to 1.579 ns
     - 1.520 to 1.577 ns
   * - 296 fifo entries, mean
     - 1.927 ns
     - 2.311 ns
   * - all 352, mean
     - 1.889 ns
     - 2.233 ns

The same script then swapped the masters of the fifo tree's 61 buffers on r30's final database
and read the arrivals and OpenSTA's clock power at the slow corner with default activity:

::

    r30 as built                 capture 1.520..1.577 fifo mean 2.315  all mean 2.233  power 9.09e-03
    all_16                       capture 1.520..1.577 fifo mean 1.849  all mean 1.817  power 9.81e-03
    leaf2_up16                   capture 1.520..1.577 fifo mean 1.890  all mean 1.853  power 9.29e-03
    leafrule_up16                capture 1.520..1.577 fifo mean 1.886  all mean 1.850  power 9.30e-03
    leaf4_up8                    capture 1.520..1.577 fifo mean 1.991  all mean 1.943  power 9.20e-03
    rule_half                    capture 1.520..1.577 fifo mean 1.963  all mean 1.919  power 9.26e-03

The size of the leaves hardly moves the latency, while smaller buffers on the long wires above
them do. Commit 8da4e54 therefore sizes only the leaves by load (``leafrule_up16``), and run r31
takes the flow on from the tree stage.

The power check of r30 read 44.089 mW. Its per-instance file gives 7.99 mW for the tree's
buffers and delay cells (r29: 9.027 mW), 0.56 mW of it in the fifo tree (r29: about 1.3 mW).
These sums were taken over the buffers that drive clock nets, and ``make power-groups`` was
not run.
