r24: spare cells and the transition limit, whole run stopped in the ECO
=======================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 063b3ab with an empty build folder.
The commit adds the spare groups at placement (specification, Spare cells) and holds every pin
of both modes to a 1.0 ns transition (specification, Data transition limit). The run
stopped in the ECO's first session, so it has no sign-off.

::

    spare cells: 119 groups (118 planned, 1 added for 1 cells beyond 144.0 um), 1547 cells, 3570 inputs on tie cells before the sharing
    tie sharing: 10904 tie cells after global placement, 3876 after sharing
    spare cells: 119 groups placed, farthest logic cell 143.4 um from a group's centre (reach 150 um)
    ...
    [ERROR STA-0100] unsupported object type Port.
    Error: eco.tcl, 69 STA-0100

Cause and fix
-------------

Under the new limit the timer lists the output ports ``ev_data[*]``, ``ev_valid``, ``ev_clk``
and ``spi_miso``, whose 2.3 ns edge the board's 8 pF sets. The ECO's design-rule repair left
the pads' pins out, but not the ports, and stopped when it tried to size a port's driver.
Commit f1a2879 leaves the ports out with their pads and bond pads, as sign-off's
``[[timing.macro_pin]]`` list does.

The ECO's first session, rerun by hand with that fix on r24's balanced routed database
(``5_3_clock.odb`` with its extraction), read:

::

    before: setup worst 1.059 ns, tns 0.000 ns; hold worst 0.024 ns, tns 0.000 ns
    sized up over their limits: 5 (fanout17561 fanout17479 fanout18204 fanout18221 fanout17480)
    buffers added: 5
    still over a limit: 0
    buffers beside weak drivers of long wires: 0
    after, new nets unextracted: setup worst 1.059 ns, tns 0.000 ns; hold worst 0.104 ns, tns 0.000 ns

The five pins over the limit were buffers of the ``scan_en`` tree, up to 1.57 ns with the
extracted wires.

.. list-table:: r23 and r24, func at the slow corner
   :header-rows: 1

   * - item
     - r23
     - r24
   * - worst setup at global route, both corners loaded
     - +0.584 ns
     - +0.998 ns
   * - lane 1's worst base-step slack at global route
     - +0.584 ns (``base0_step_q[11]``)
     - +2.419 ns (``base0_step_q[10]``)
   * - worst setup on the extracted routed database, ahead of the ECO's repairs
     - -0.559 ns
     - +1.059 ns
   * - buffers beside weak drivers added by the ECO
     - 10
     - 0
   * - tie cells after placement
     - 3,336 at the end of the run
     - 3,876, of which 592 serve spare pins (``tests/check_spares.py`` on the placement trial)

Not run: the rest of the ECO, the GDS, sign-off and every own check. The run also showed that
the floorplan check counted the spare flip-flops as scan flip-flops on no chain; commit e559ec6
leaves them out. Lane 1's base-step logic was still split across row S1, which commit e559ec6
addresses in placement (run r25).
