r17: power recovery, whole run: SIGNOFF PASS, the srams' lead short
===================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit d412703 with an
empty build folder: every stage from synthesis to the views, then ``signoff run`` and every own
check. The design is the gated RTL of 09f861f with shared tie cells, the flow's own clock tree
(platform clock figures in the estimate, the matching's last rounds rounded to the nearest
delay buffer), scan chains ordered by clock gate, and the raised global-route, ECO setup and
ECO hold margins.

.. image:: img/r17-routed.png
   :width: 400

::

    PASS  slack        42 of 42 items passed, 148 s
    PASS  clocks       19 of 19 items passed, 229 s
    PASS  power        5 of 5 items passed, 469 s
    PASS  drc          3 of 3 items passed, 3015 s
    SIGNOFF PASS quelea: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL u_core.u_bank1_3.u_sram.u_macro/A_CLK is 0.331 ns ahead of the registers, not 0.5 to 0.9 ns

Sign-off passed. The own clock-tree check failed at the slow corner: ten of the twelve srams
lead the registers by less than the plan's 0.5 ns (0.331 to 0.533 ns). The other own checks are
listed below. ``runs/signoff.csv`` was written by this run's ``--record`` in its clone and is
not taken into the repository, which keeps r12's.

Against the baseline
--------------------

.. list-table:: r13 (release 1.1) and r17, sign-off figures
   :header-rows: 1

   * - item
     - r13
     - r17
     - change
     - target
   * - ``power_mw``
     - 67.508
     - 45.138
     - -33.1%
     - at least 20% lower: met
   * - ``clock_power_mw``
     - 26.277
     - 8.825
     - -66.4%
     - at least 50% lower: met
   * - ``sequential_power_mw``
     - 19.482
     - 14.771
     - -24.2%
     -
   * - ``combinational_power_mw``
     - 5.361
     - 5.153
     - -3.9%
     -
   * - ``macro_power_mw``, ``pad_power_mw``
     - 8.255, 8.133
     - 8.254, 8.135
     -
     -
   * - hold cells
     - 769
     - 484, two of them the reset synchronizer's removal delay
     - -37%
     - at least halved: not met
   * - tie cells
     - 7,334
     - 3,210
     - -56%
     - at least halved: met
   * - setup, func, slow
     - +1.145 ns
     - +0.662 ns, ``u_lane1.word_q[12]`` to ``u_lane1.base1_step_q[7]``
     -
     - at least +0.42 ns: met
   * - setup, shift, slow
     - +18.78 ns, ``ev_data[0]``
     - +18.63 ns, ``u_bank0_2.read_data_q[7]`` to ``ev_data[4]``
     -
     -
   * - hold, worst
     - +0.0725 ns
     - +0.0899 ns (func, fast), ``spi_mosi`` to ``u_spi.shift_q[0]``; shift +0.0936 ns
     -
     - at least +0.08 ns: met
   * - logic cells, placed cells
     - 32,784, 53,709
     - 31,324, 47,042
     -
     -
   * - IR drop, wire, DRC
     - 0.37%, 3.495 m, 0
     - 0.25% (3.04 mV), 3.483 m, 0
     -
     -

Clock plan, routed and extracted (``make clock-check``):

.. list-table:: Clock plan, r13 and r17
   :header-rows: 1

   * - item
     - r13
     - r17
   * - spread of all registers of ``clk``, slow / typical / fast
     - 0.824 / 0.547 / 0.412 ns
     - 0.330 / 0.198 / 0.141 ns
   * - gated against plain registers, slow / typical / fast
     - +0.007 / +0.024 / +0.020 ns
     - -0.052 / -0.028 / -0.015 ns
   * - srams ahead of all registers, slow
     - 0.512 to 0.828 ns
     - 0.331 to 0.533 ns (fails)
   * - receive capture tree, slow
     - 1.176 ns
     - 1.176 ns
   * - worst clock pin slew, typical
     - 0.066 ns
     - 0.113 ns

Cause of the short lead
-----------------------

By estimate the tree stage had the srams 0.730 to 0.817 ns ahead. Extracted, the registers
arrived 0.40 ns earlier than estimated and the srams only 0.08 ns earlier. Along a register's
clock path nearly all of the difference is one net: the 1.1 mm trunk from the root to the hub,
0.751 ns by estimate and 0.394 ns extracted, while the sram trunk of the same length was
estimated within 0.01 ns. The estimate gives every clock wire the platform's one resistance per
micron, which does not describe a long trunk that the router takes up to the top routing
layers. Run r18 tried repeaters on long clock wires (see its record).

With the srams' lead short, the ECO repaired the sram inputs' hold at the slow corner with
delay cells (worst -0.289 ns before it), which is most of the difference between the 333 hold
cells after the tree and the 484 in the final database. The ECO read setup at -1.014 ns before
its repair on lane 1's base-step paths and +0.399 ns after it; extracted after its routing,
sign-off read +0.662 ns.

Own checks
----------

``make signoff`` ended with ``make signoff: failed:  clock-check tie-check power-groups``.
Scan shift, four-state reset, floorplan, current density, pad list, TM2.bR and the netlist bench
(32.557 kframes/s and a write-back of 6 cycles on RTL and on the final netlist) passed. The
others failed as follows:

* ``clock-check``: the srams' lead at the slow corner, as above; typical and fast passed.
* ``tie-check``: ``u_event_tx.g_entry[6].entry_q[47]_reg/RESET_B`` lies 61.3 um from its tie
  cell (reach 60 um), since legalization after placement moved the tie by up to 36 um, and the
  reset synchronizer's first stage left its old tie cell serving no pin when the tree stage gave
  it one of its own. Its three broken copies failed, as they must.
* ``power-groups``: the reset synchronizer's two removal delay cells (``rst_sync_delay_*``)
  fitted none of its groups, so it stopped, as it must on an unknown cell. Run by hand with those
  cells counted as hold cells, it gives 45.138 mW against sign-off's 45.138 mW; its split is
  quoted above.

Commit 2193d7f removes the synchronizer's old tie cell, counts the removal delay cells as hold
cells, and draws the tie groups 40 um inside the reach (3,336 tie cells after placement on this
netlist). A tree stage run on this run's placement with that commit showed the old tie gone, but
the pin of ``g_entry[6]`` again 61.3 um from its tie, against 36.1 um after placement: the tree
stage's legalization moves it, which is still open. No whole run has used 2193d7f.
