r25: how sign-off reads the transition limit, and a stopped whole run
=====================================================================

``signoff run --only electrical`` (with ``sdc`` in the last two) judged r23's final database,
each time in a folder of its own, under three versions of the constraints. r23 was built
without the limit, so its internal pins are expected over it. The question was how sign-off
treats the board-facing pins.

.. list-table:: Sign-off's electrical check on r23's database, slow corner in func
   :header-rows: 1

   * - constraints
     - result
   * - ``set_max_transition 1.0 [current_design]`` in both SDCs
     - 478 pins over, the first 19 of them ``IO_BOND_u_pad_ev_*.u_pad/pad`` and
       ``IO_BOND_u_pad_spi_miso.u_pad/pad`` at 2.307 ns; the pads' own pins, listed under
       ``[[timing.macro_pin]]``, are not judged
   * - the same, with the bond pads' pins added to ``[[timing.macro_pin]]``
     - ``error run: [[timing.macro_pin]] IO_BOND_u_pad_ev_*.u_pad/pad matches no macro or pad
       pin (INSTANCE/PIN)``
   * - ``set_max_transition -data_path 1.0 [get_clocks {clk rx_clk}]`` in func only
     - 297 pins over, every one inside the core (worst ``u_core.u_lane1.start0_q[4]_reg/D``,
       2.008 ns); no port or pad; ``sdc`` passed

The timer gives a design-wide limit to every pin, the output ports included, and sign-off
reports a port at its bond pad's pin, which is not a macro or pad pin and cannot be listed.
The ports' 2.3 ns edge comes from the board's 8 pF and the pads, and no cell can change it. The
constraints therefore state the limit by clock (commit 240e285): func holds the data of
``clk`` and ``rx_clk``, and the flow adds the design-wide limit in each of its own sessions, so
that its repairs hold every pin of both modes. ``make transition-check`` judges the final
database the same way; on r23's database it fails on 459 pins at the slow corner in func.

The whole run r25 started from a clean checkout of f1a2879 with ``SIGNOFF_FLAGS=--record`` and
its twin r25b with ``make gds``, both at ``THREADS=7``. They were stopped at global routing
once the probes above showed that the constraints had to change. r25's global route read a
worst setup of +0.808 ns at the slow corner, with lane 1's base-step registers at +3.33 ns or
more (channels held to 30% in global placement, 126 spare groups).
