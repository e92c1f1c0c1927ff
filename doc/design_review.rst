Quelea-LPC design review
========================

The plan of Quelea-LPC was checked against its requirements before design work by working
concrete cases through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards. Each case
below failed on the plan, and the plan was changed as stated. Cases 15 to 18 were found when
the changed plan was checked again, cases 19 to 23 in the layout and sign-off of run r08, and
cases 25 to 29 in the power review of release 1.1 (run r13), cases 30 to 33 in the review of
release 1.2 (run r23) ahead of metal-only changes, case 34 after release 1.3, and cases 35 and
36 after release 1.4. The same
checks found these parts sound: the bank rotation at a read-to-write distance of 5 over frame
boundaries, the 8-entry receive FIFO at 100 MHz in and 120 MHz out, the sustained rate with lanes busy 5 cycles in 6, the SRAM read path, the
1.5 mm crossings, the receive capture window, the pad counts per edge, and the static drop and
current density at about 75 mA.

A run named in the last column is a run of the top-level testbench (``+test=NAME``) unless the
lane bench is named. A row that names the first full pass is covered by a check of the layout
runs r05 to r08, which the row names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The macro holds ``A_DOUT`` at the last word read. With every bank's read-data register
       loading each cycle, the OR of the banks gives the lane a mix of six wells' words from
       the second frame on.
     - serious
     - Each bank's read-data register loads only in the cycle after its own read and is
       cleared otherwise.
     - workload, over at least three frames with the kit's SRAM model, checked against the
       reference model
   * - 2
     - A reset synchronizer on ``spi_sclk`` releases on the first two edges of the next frame.
       The first two bits are lost, a read of 0x05 is decoded as an access to 0x14, and a
       first write is lost.
     - serious
     - No synchronizer in the SPI domain. Its shift logic is cleared while ``rst_n`` is low or
       ``spi_cs_n`` is high, ``spi_cs_n`` stays high during ``rst_n`` and 200 ns after, and
       both are timed against ``spi_sclk``.
     - reset_core, whose first SPI frames after a 100 ns ``rst_n`` are a read and a write
   * - 3
     - ``spi_miso`` launched on the falling edge must settle 3.5 ns later, but input pad,
       clock, flip-flop and 8 pF output pad take about 5.5 ns at the slow corner (slack about
       -2 ns).
     - serious
     - Launch on the rising edge after the host's sample, which gives a whole period.
     - first full pass: ``spi_miso`` output timing in func at the slow and fast corners, and
       the host hold time in the board timing sheet. Runs r05 and r08: setup and hold of the
       SPI ports met at the slow, typical and fast corners; r08 gives a clock-to-output of
       6.51 to 7.62 ns at the slow corner.
   * - 4
     - With 11-bit sums and a 7-bit duration, a 40-frame pulse at 60 and 36 counts over the
       baseline overflows the sums with no flag, and a 300-frame pulse stops the duration but
       not the sums. Intensity and ratio come out wrong.
     - serious
     - Duration and both sums stop together in the first frame in which any of them would
       leave its range, and the record is flagged truncated. Case 34 gives how such a pulse
       ends.
     - saturate
   * - 5
     - A datapath reset while ``rx_clk`` is stopped returns the FIFO read side to 0 while the
       write side keeps its pointer. Stale beats are popped, and the later jump of the write
       pointer changes several Gray bits at once.
     - serious
     - The datapath reset reaches the receive domain through the asynchronous clear of
       ``u_rx_rst``, so both sides clear together.
     - reset_datapath, which stops ``rx_clk``, pulses the reset and restarts the clock, and
       applies the reset in each cycle of a FIFO transfer
   * - 6
     - A 0 shifted into the last stage of a reset synchronizer clears its whole domain during
       scan shift and erases the chains.
     - serious
     - In test mode the synchronizers pass ``rst_n`` through, and the ``spi_cs_n`` clear and
       the datapath reset are blocked.
     - first full pass: scan shift simulation through all eight chains on the final netlist,
       with patterns that load 0 into every reset synchronizer (``make scan-sim``). Passes on
       the placed netlist in CI and on the final netlist of r08.
   * - 7
     - Enable at beat 1,000 writes beats 1,000 to 3,071 fresh, and the next frame reads
       power-up words for beats 0 to 999. From an all-ones fill that gives about 2,000 false
       pulses.
     - serious
     - After enable, a reset or a framing error the dispatch drops beats until the next
       ``rx_frame``, and that whole frame is fresh and issues no reads.
     - enable, with the enable in mid-frame, and the gate-level runs from an all-ones start,
       with no false record
   * - 8
     - Sizing the core so that cells fill 52% of the area outside the macros gives 1.72 mm and
       leaves a band of about 250 um for 27,000 cells (124% of its rows), before
       0.49 mm\ :sup:`2` of halos. The sign-off command reports that core at 81%.
     - serious
     - Utilization is cells and macros over the core area, as OpenROAD and the sign-off
       command report it, which gives a 2.15 mm core and a 2.9 mm die.
     - first full pass: trial placement with the project's utilization check, and global-route
       overflow on the designed floorplan. Runs r02 (50.4% placed) and r05 (no global-route
       overflow).
   * - 9
     - Event data launched on ``clk`` is timed over 8.333 ns. The timer allows a launch at the
       edge where ``ev_clk`` falls, which leaves 0.33 ns for the mismatch of two 8 pF pad
       paths.
     - serious
     - The event output registers run on the divided clock that also drives the ``ev_clk``
       pad.
     - first full pass: ``ev_data`` and ``ev_valid`` output timing in func at the slow and
       fast corners. Runs r05 and r08: met at the slow, typical and fast corners, with a
       data-to-clock skew of -0.21 to 2.16 ns at the pins (r08).
   * - 10
     - A fresh word has no noise estimate, so the thresholds equal the baseline and about half
       the wells open a pulse after enable.
     - minor
     - A fresh word takes its noise from ``INIT_NOISE``, and detection stays off for
       ``HOLDOFF`` frames.
     - enable, which counts records during the hold-off
   * - 11
     - A frame start at beat 3,071 puts the write of lane index 3,066 and the read of index 0
       into bank 0 in the same cycle.
     - minor
     - Fresh frames issue no reads, and the bank wrapper asserts that a read and a write never
       meet.
     - framing, with short frames at each beat offset modulo 6 and the assertion on, and the
       lane bench's write-back latency run
   * - 12
     - A datapath reset cuts a record in flight, and the board then counts beats out of step.
     - minor
     - ``event_tx`` lets the record in flight finish before it clears.
     - reset_datapath, with the reset applied in each beat of a record
   * - 13
     - Combining the banks in the lane puts about 350 vertical wires across row N1, against
       about 280 usable tracks in the gap of a 1.72 mm core.
     - minor
     - The two banks of a row are combined in the gap, and the core is larger (case 8).
     - first full pass: global-route congestion map of the first floorplan. Run r05: no
       overflow, 0 router violations.
   * - 14
     - Hold on ``A_DIN`` is about 1.0 ns at the slow corner, which needs about 1,000 delay
       cells on the macro inputs.
     - minor
     - The macros are clocked about 0.7 ns ahead of the registers.
     - first full pass: hold at both corners after clock tree synthesis, and the count of hold
       buffers. Run r05: 570 hold buffers, hold on ``A_DIN`` missed by 0.29 ns. Run r08: 664
       hold cells in func and shift together, hold met at every corner in both modes.
   * - 15
     - The state word has no room to mark sums that have stopped. A pulse whose early sum
       stops at 1,020 on a residual of +10 adds the next frame's -5 again, so the sums no
       longer cover the duration, and the truncated flag is lost before the record is made.
     - serious
     - Bit 34 of the state word is the stopped flag, and a pulse is open while its duration
       is not 0. A stopped pulse holds duration and sums until it ends, and the record
       carries the flag.
     - saturate
   * - 16
     - Background-subtracted counts are negative when a gate falls below its baseline, as
       noise does in a dim pulse. In an unsigned sum a first-frame residual of -2 wraps to
       2,046, and intensity and ratio come out wrong.
     - serious
     - The sums are signed 11-bit values. The classifier clamps each gate sum at 0 for the
       ratio and the total at 0 for the intensity.
     - saturate, and random with noise around the baseline, both checked against the
       reference model
   * - 17
     - If the datapath reset counts as a core reset, SPI writes are refused while it is set.
       The write that clears ``DP_RESET`` is refused as well, and only ``rst_n`` recovers the
       chip.
     - serious
     - The datapath reset leaves the register file and the SPI slave working. Settings
       survive it, and the host clears the bit with an ordinary write.
     - reset_datapath, which reads registers and clears ``DP_RESET`` over SPI during the reset
   * - 18
     - In test mode the event output registers are still clocked by the divider flip-flop,
       which is on a chain itself, so shifting changes their clock and the chain through them
       does not shift at the test clock.
     - serious
     - ``u_ev_clk_mux`` after the divider gives the output registers and the ``ev_clk`` pad
       the ``clk`` pad in test mode.
     - first full pass: scan shift simulation through all eight chains, and shift-mode timing
       of the event output registers. ``make scan-sim`` passes on the placed and final
       netlists, the registers run on ``clk`` in test mode (registers run of the testbench),
       and shift timing is met at every corner in r08.
   * - 19
     - Synthesis merges the lockstep registers of the two lanes (row, write row, bank enables,
       issue, index and bank stages) and the banks' read flags into lane 1's copies, so lane 0's
       six banks are driven from lane 1 across the band, against the floorplan's data flow.
     - minor
     - ``flow/synth.tcl`` keeps those 54 register cells apart before ``opt_merge`` can join
       them (32,785 logic cells, 6,669 flip-flops).
     - Run r10, ``make bus-report``: every lane-to-bank bus is launched by its own lane's
       registers, lane 0's from the band's north edge, lane 1's from just below its south edge
       (Bus plan in the specification).
   * - 20
     - ``scan_en`` is held by case analysis in both modes, so nothing times it or judges the
       slew and load of its tree to the scan enables.
     - minor
     - In shift ``scan_en`` is an input at 40% of the test period like the others, so its tree
       is built, repaired and judged. Capture stays untimed (integration guide, Test access).
     - Run r10: shift timed at every corner with ``scan_en`` free, setup +18.96 ns, hold
       +0.078 ns, electrical 19 of 19 in both modes.
   * - 21
     - TM2.bR was checked at the grid stage on single special-wire boxes, not on the merged
       TopMetal2 of the GDS with the pad cells' own metal. The kit deck's statement of the rule
       reports no marker between two lines that are both wider than 5 um.
     - minor
     - ``make tm2-check`` measures the rule on the final GDS over all TopMetal2, and fails on a
       copy with a ring side moved to 3 um from its neighbour.
     - Run r10: ``make tm2-check`` passes on the final GDS (188 wide shapes, closest
       5.00 um) and fails on the moved ring.
   * - 22
     - Hold at sign-off is exactly the ECO's hold margin of 0.05 ns, so any later sizing can
       spend it.
     - minor
     - The ECO repairs hold with a margin of 0.08 ns, ahead of its second design-rule round.
     - Run r10: hold +0.078 ns at ``u_bank0_1``'s ``A_DIN[0]`` from lane 0's write data,
       fast corner, func and shift (r08: +0.050 ns).
   * - 23
     - The ECO's design-rule repair builds its nets without their wires (EST-0027) and left a
       ``sg13g2_buf_1`` 480 um from an SRAM input, 0.836 ns against 0.595 ns.
     - serious
     - The ECO judges slew, capacitance and fanout with the extracted wires, buffers a
       wire-limited load at the pin, repeats this after its routing, and fails if any pin is
       left over a limit at the slow or typical corner in either mode.
     - Run r10: the second round found no pin over a limit, the stage's check passed, and
       signoff's electrical items pass 19 of 19. The check fails on a copy with a 0.05 ns slew
       limit (r09, r10).
   * - 24
     - The clock tree's matching balanced the gated registers against the plain ones on
       placement estimates, which miss the detours of routed clock wires round the srams: the
       routed chip read the gated registers 0.178 ns late (r10). Matched again, one sram led
       all registers by 0.461 ns against the clock plan's 0.5 ns (r11), since the matching
       counted the srams' lead from the plain registers alone.
     - minor
     - ``flow/cts.tcl`` aims the estimate at the offsets measured between estimate and
       extraction (gated -0.12 ns, mean sram lead 0.87 ns), counts the lead from all
       registers of ``clk`` as the clock plan does, and trims with buffer sizes after the
       coarse steps.
     - Run r12: ``make clock-check`` passes at all three corners, gated registers +0.007,
       +0.024 and +0.020 ns from the plain ones, sram leads 0.512 to 0.828 ns at the slow
       corner.
   * - 25
     - The clock tree is over-built and has no skew budget: 1,603 ``sg13g2_buf_16`` take
       21.9 mW, the clock cells 26.3 mW of 67.5 mW, and the registers of ``clk`` spread over
       0.824 ns at the slow corner (r13). Its matching aims at offsets measured in r10 and r11,
       and one sram leads by 0.512 ns against 0.5 ns.
     - serious
     - The clock plan in the specification gives fanout, slew, buffer sizes and a skew budget
       of 0.35 ns. ``flow/cts.tcl`` builds the tree of ``clk`` by construction from the
       placement (balanced levels, buffers by load, no branch across a macro, gates beside
       their trees, repeaters on the trunks) and matches groups of up to 256 registers and
       each sram to the plan's own aims by estimate. ``flow/clock_balance.tcl`` then balances
       the routed tree on its extracted parasitics, with delay cells ahead of early branches
       and srams, in up to three rounds. ``make clock-check`` fails over the budget, and on a
       copy with delay cells ahead of one register.
     - Run r23: clock cells 8.822 mW (26.3 mW), the registers of ``clk`` within
       0.278, 0.169 and 0.139 ns and the gated ones -0.022, +0.004 and
       +0.021 ns from the plain ones at the slow, typical and fast corners, the srams
       0.692 to 0.797 ns ahead at the slow corner.
   * - 26
     - Hold at sign-off (+0.0725 ns, r12) is under the ECO's own repair margin of 0.08 ns.
     - minor
     - The ECO repairs hold with a margin of 0.10 ns, and runs its repairs a second time on
       the extraction of the first round's routed cells, since their routing took up to 0.06 ns
       from the srams' data inputs (r22).
     - Run r23: hold +0.1003 ns at the fast corner in func (``u_lane1.index_q[57]`` to
       ``u_lane1.event_data_q[40]``), +0.1011 ns in shift.
   * - 27
     - Every constant pin has a tie cell of its own: 7,334 tie cells (r13).
     - minor
     - Placement lets one tie cell serve up to 8 pins within 60 um; the sram bit-mask and test
       pins keep their own. ``make tie-check`` holds both bounds on the final database and
       fails on three copies it breaks.
     - Run r23: 3,336 tie cells (7,334), at most 8 pins each, the farthest pin 49.4 um
       from its tie; ``make tie-check`` passed. Run r17 had failed it on one pin 61.3 um away
       and on one tie left serving no pin, both mended in 2193d7f.
   * - 28
     - Cells on paths with slack to spare are not sized down (setup +1.145 ns, r12).
     - minor
     - Not fixed. ``repair_timing -recover_power`` after the tree resized about 600 cells,
       which left 285 nets over the flow's 10% slew margin, so that ``repair_design`` then
       added 433 buffers (dev run on the new netlist); the step was left out.
     - open
   * - 29
     - Registers that hold their value most cycles run on the free clock: the event queues'
       entries and the register file's settings and counters, 968 flip-flops with load
       enables in the RTL (r13, ``make hold-activity``).
     - minor
     - One ``clock_gate`` per queue entry, one for the settings and one for the counters,
       each enabled by the register's own load condition and opened under reset (commit
       09f861f). The read-data registers (no enable) and the receive FIFO (``rx_clk``) stay.
     - workload and every bench test unchanged (locked testbench), coverage 100% of lines and
       99.2% of branches, mutants as before; run r23: sequential power 14.769 mW (19.48 mW
       in r13).
   * - 30
     - Release 1.2 has no spare cells, so any logic fix after the masks are made needs new
       base layers.
     - serious
     - Complete groups of 13 spare cells (specification, Spare cells) are placed after global
       placement where the logic lies, within 150 um of every logic cell, with their inputs
       on the shared tie cells, their outputs open and ``dont_touch`` on the gates. ``make
       spare-check`` judges the final database and fails on a copy without one group and on
       one with a spare output wired to a logic pin.
     - Run r28: 128 groups, 1,664 cells and 24,850 um\ :sup:`2` (3.82% of the logic cells'
       651,261 um\ :sup:`2`), every logic cell within 145.8 um of a group's centre, 635 tie
       cells serving spare pins; ``make spare-check`` passed. Run r26 had failed it on the SPI
       clock mux, which the tree stage pins 308 um from every group.
   * - 31
     - The constraints set no data transition limit, so the flow repairs to 90% of the
       Liberty's 2.5 ns. Single-drive gates in lane 1 drove 100 to 140 fF of wire with 1.4 to
       1.7 ns edges (r22), those paths lost 0.8 to 2.0 ns between global routing and sign-off,
       and the ECO hid the cause with ``sg13g2_buf_8`` beside the drivers. Lane 1's base-step
       logic was split across macro row S1, which no net can cross north to south.
     - serious
     - A 1.0 ns limit (specification, Data transition limit), held by every repair from
       placement on and judged by sign-off on the data of ``clk`` and ``rx_clk`` and by ``make
       transition-check`` on every other pin. Each channel is held to 30% density during global
       placement (specification, Floorplan).
     - Run r28: sign-off's electrical check passed with the limit on ``clk`` and ``rx_clk``;
       worst setup +0.950 ns (r23: +0.655 ns); the base-step registers of both lanes gained
       0.16 to 0.31 ns between global routing and sign-off, and the ECO added no buffer beside
       a weak driver (r23: 10); ``make transition-check`` passed, slowest edge 0.974 ns at the
       slow corner in both modes.
   * - 32
     - A whole run (r21) was ended by a kill meant for another run, since it was stopped by a
       pattern that matched both.
     - minor
     - ``flow/background.sh`` starts a run in a session of its own, records its process group
       and stops only that group.
     - Runs r24 to r26 were started and stopped this way; r25 and r25b were stopped without
       touching r24's sessions.
   * - 33
     - Nothing showed that a release's database comes back from its commit, which a
       metal-only change checked by sign-off's ``frozen`` check against it needs.
     - serious
     - ``make base-compare`` runs sign-off's ``frozen`` check (``signoff/base.toml``, with
       netlist, placement, base layers and every metal and via layer kept) and ``strmcmp`` on
       the GDS against a second whole run of the same commit from another clean checkout.
     - Runs r28 and r28b, two clean checkouts of 6080e0b at ``THREADS=7``: final databases and
       DEFs equal byte for byte, ``frozen`` passed 22 of 22 items with no cell added, removed,
       resized or moved and no net rerouted, and ``strmcmp`` found the GDS files equal (they
       differ only in 610 bytes of time stamps). Against r23's build the target fails.
   * - 34
     - A well whose background rises and stays opens a pulse that never ends. Once the sums
       stop, the word is written back unchanged, and rs stays above th_off against the
       baselines frozen at the pulse's start, so the well reports nothing more until a fresh
       frame.
     - serious
     - From the frame after t is set, baselines and noise follow the residual as in a closed
       well, and the pulse ends when rs falls to th_off or when neither baseline moves, with a
       record flagged truncated. It ends at most 4,096 frames after t is set.
     - background_step, which fails on the RTL of release 1.3, and the model's unit tests
   * - 35
     - A quiet well whose noise estimate has decayed to 0 and whose background rises by 1 to 4
       counts opens a pulse at th_on = 0, which runs to d = 127 and ends once both baseline
       steps are 0. Rounding toward minus infinity leaves the baselines up to
       2\ :sup:`BASE_SHIFT` - 1 eighths below the sample, so rs > th_on = 0 opens a pulse again
       in the next frame, every 129 frames, and each real pulse of the well is merged into one
       of these truncated records.
     - serious
     - The end of a pulse with t = 1 writes the baselines from the sample, as a fresh frame
       does, so the well holds the new background exactly and reports later pulses as a well
       without the rise.
     - background_step, whose wells with a rise of 1 to 4 counts fail on the RTL of release
       1.4, and the model's unit tests
   * - 36
     - A closed well takes up a rise only by baseline steps, which rounded toward minus infinity
       leave up to 2\ :sup:`BASE_SHIFT` - 1 eighths in each gate's residual. A rise that comes
       while th_on is at or above that remainder (for example within the ``HOLDOFF`` frames,
       while the noise estimate from ``INIT_NOISE`` decays) stays in the residual, so the well's
       later pulses carry it in their sums, or its next pulse stays open until the sums stop.
     - serious
     - A positive residual below one step moves its baseline up by one eighth. With a constant
       sample a closed well then holds a background that changed by R counts exactly within 8R
       frames, and its later pulses give the records of a well without the change.
     - reset_core, whose last phase, with every setting at its reset value, has 384 wells with a
       rise of 1 to 7 counts during the ``HOLDOFF`` frames and fails on the RTL of release 1.5,
       and the model's unit tests


Mutants that no run at the ports can see
----------------------------------------

Three mutants of the sign-off draw survive every run of the testbench (run r10 of the mutant
check). Each was tried by hand on a copy of the RTL, and no specified sequence at the pins
shows it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why the pins cannot show it
   * - 10
     - the test enable of a classifier clock gate stuck at 0
     - The gates' test input is ``scan_en``, not ``test_mode``. In the RTL ``scan_en`` only
       opens the gates, and an opened stage loads data that no valid record carries. The only
       difference lies in records buffered while ``scan_en`` is high, which are undefined in
       the good design too.
   * - 14
     - the second stage of the register file's read synchronizer is never reset
     - In func the core reset holds the register file for two ``clk`` edges after ``rst_n``
       rises, and the first of them clears the stage. In test mode the spurious read it makes
       finishes within five edges, and the SPI slave, released by the same edge, samples the
       acknowledge no earlier than edge 8. Only an SPI frame that spans a change of
       ``test_mode`` would show it.
   * - 90
     - the receive FIFO's write enable stuck at 1
     - A slot is written only while the FIFO is not full and read only after the synchronized
       write pointer has passed it, so the extra write always lands in the slot that the next
       valid beat overwrites. Only a datapath clear shorter than the read side's two-stage
       synchronizer would expose it, and ``DP_RESET`` lasts at least 1 us.
