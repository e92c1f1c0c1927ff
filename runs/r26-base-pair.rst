r26: whole run and its twin on one commit, the spare check failing
===================================================================

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 240e285 with
an empty build folder, and its twin r26b ran ``make gds THREADS=7`` in a second fresh clone
of the same commit at the same time. The commit holds the spare groups, the channel density
in global placement and the transition limit stated by clock.

::

    PASS  electrical   19 of 19 items passed, 175 s
    PASS  slack        42 of 42 items passed, 176 s
    PASS  power        5 of 5 items passed, 537 s
    PASS  lvs          24 of 24 items passed, 1292 s
    PASS  drc          3 of 3 items passed, 3532 s
    SIGNOFF PASS quelea: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SCAN SHIFT FAIL: 126 scan flip-flops are on no chain (spare_g000_sdfrbpq_1_0)
    SPARE CHECK FAIL: spare group g044: spare_g044_nand2_1_0 lies 46.5 um from the group centre, over 40 um; logic cell u_core.u_spi_clk_mux.u_mux lies 308.4 um from the nearest complete spare group, over 150 um
    func mode, slow corner: no pin over its slew, capacitance or fanout limit; slowest edge 0.980 ns at u_core.u_bank1_3.read_data_q[33]_reg/SCE
    make signoff: failed:  scan-sim spare-check

Sign-off passed: setup +0.960 ns and hold +0.1000 ns in func, shift +18.86 ns and +0.1013 ns,
``power_mw`` 44.902 mW and ``clock_power_mw`` 9.001 mW, IR drop 0.26%, DRC and LVS clean. Every
other own check passed: four-state reset, clock trees (spread 0.234 ns at the slow corner,
srams 0.683 to 0.806 ns ahead, gated +0.003 ns), floorplan, current density, pad list,
TM2.bR, netlist bench (32.557 kframes/s, write-back 6 cycles on RTL and routed netlist), tie
cells (3,903, farthest pin 53.9 um), data transitions (slowest 0.980 ns at the slow corner) and
the power split. ``clock_power_mw`` is 2.03% above r23's 8.822 mW, just over the 2% allowed.

The base comparison
-------------------

The two builds are the same at every stage: ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_2_route.odb``, ``6_final.odb`` and ``6_final.def`` have equal checksums. The GDS files
differ only in their time stamps. ``make base-compare BASE_BUILD=/var/cache/quelea/r26/flow``
in r26b's clone (with the Makefile and ``signoff/base.toml`` of commit 02d7fe1, which the flow
does not read) printed:

::

    base-compare: the final databases are equal byte for byte
    PASS  frozen       22 of 22 items passed, 69 s
    SIGNOFF PARTIAL quelea-base (not signed off): 1 passed; ...
    base-compare: the GDS files hold the same cells, instances and shapes

The frozen check kept ports, netlist, clock tree, logic, placement, base layers, pins, pin
order, outline and every layer from Metal1 to TopMetal2 with its vias, and counted no cell
added, removed, resized or moved and no net rerouted. Its first form, with r26's own
``6_final.odb`` as the start, stopped with ``error run: frozen.start is the final layout
itself``, since sign-off refuses a start equal to the final database; the start is now the
other run's DEF, read with the flow's LEFs. The same target against r23's build failed, as it
must: ``FAIL frozen 8 of 22 items passed`` (30,545 netlist changes) and the databases differ.

The spare check
---------------

``tests/check_spares.py`` on r26's final database failed:

::

    6_final.odb: 126 spare groups (126 complete and placed), 1638 spare cells
      spare area 24461.7 um2, logic cells 31345 with 651260.7 um2, spare share 3.76 %
      farthest logic cell 308.4 um from a complete group (reach 150 um)
      spare group g044: spare_g044_nand2_1_0 lies 46.5 um from the group centre, over 40 um
      logic cell u_core.u_spi_clk_mux.u_mux lies 308.4 um from the nearest complete spare group, over 150 um

The tree stage pins the SPI clock mux at the north edge in front of its pad, after the spares
were placed around its placed site, and a later legalization moved one spare away from its
group. Commit 00a5cd6 counts the receive and SPI clock muxes at their pad sites in the spare
plan and holds the spares FIRM after placement. Every other logic cell lay within 145.8 um.
The placed netlist of the same commit failed the scan shift check of CI (126 spare flip-flops
on no chain), which commit 091e521 mends. Run r27 is the whole run of 091e521.

Against r23
-----------

.. list-table:: r23 and r26
   :header-rows: 1

   * - item
     - r23
     - r26
   * - worst setup at global route (both corners loaded)
     - +0.584 ns, ``u_lane1.base0_step_q[11]``
     - +0.808 ns
   * - worst setup on the extracted routed database ahead of the ECO's repairs
     - -0.559 ns
     - +0.960 ns
   * - buffers beside weak drivers added by the ECO
     - 10
     - 0
   * - base-step registers, worst slack at global route and at sign-off (``tests/base_step_table.py``)
     - lane 1: +0.584 and +0.655 ns
     - lane 0: +3.333 / +3.599 and +3.533 / +3.791 ns; lane 1: +3.100 / +3.547 and +3.332 / +3.799 ns
   * - largest loss of one base-step register between global route and sign-off
     - 0.8 to 2.0 ns (r22)
     - none: every register gained 0.18 to 0.33 ns
   * - ``power_mw`` (sum of sign-off's instance powers)
     - 45.096 mW
     - 44.902 mW
