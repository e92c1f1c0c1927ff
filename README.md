# Quelea-LPC

Quelea-LPC is a time-binned lifetime pulse classifier for one readout port of a
single-molecule sequencing sensor. It takes two 9-bit gate counts for each of 6,144 wells
once a frame on a 36-bit source-synchronous bus at 100 MHz, tracks every well's baselines and
noise in twelve 512x64 SRAMs, detects and accumulates fluorescence pulses in two lanes at
120 MHz, classifies each closed pulse by mean intensity and lifetime against eight
programmable centroids, and sends it as a five-beat record on a 16-bit event bus. It is a flat
IHP SG13G2 chip with 81 pads in a 100-lead QFP. Settings are reached over SPI.

![Routed chip](runs/img/r32-routed.png)

Release 1.6 (commit 92991ea) is **signed off** and is the base for metal-only changes: run
r32 printed `SIGNOFF PASS quelea: 29 passed`, and every own check of `make signoff` passed in
the same run ([r32 record](runs/r32-release-1-6.rst)). `signoff run --release` on the same
database printed `SIGNOFF PASS quelea: 30 passed`, and a whole run of the same commit from a
clean checkout gave the same final database and GDS (Releases). In release 1.6 a positive
residual below one baseline step moves the baseline up by one eighth, so a closed well
whose background rises by a few counts and stays, also during the `HOLDOFF` frames, holds the
new background exactly within 8 frames per count and then reports its pulses as a well without
the rise does. Its outline, pads, macros, floorplan and flow are release 1.5's.

## Targets and results

Every figure comes from run r32 unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 120 MHz (8.333 ns), slow corner, 5% OCV | func: setup +0.908 ns at `u_bank1_3.read_data_q[9]` (sram read path); hold +0.1000 ns, worst of func and shift at every corner, routed and extracted | [r32](runs/r32-release-1-6.rst) |
| receive clock | 100 MHz, input 1.5 to 6.5 ns | setup +3.13 ns, hold +0.43 ns at the pins, slow corner | [r32](runs/r32-release-1-6.rst) |
| event bus | 60 MHz forwarded, output 1.0 to 7.5 ns, 8 pF | met at every corner, data-to-clock skew -0.23 to 1.94 ns at the pins | [r32](runs/r32-release-1-6.rst) |
| SPI | 20 MHz, 40% of the period | met at every corner, `spi_miso` clock-to-output 6.61 to 7.83 ns at the slow corner | [r32](runs/r32-release-1-6.rst) |
| scan | eight chains, shift at 20 MHz | shift mode met at every corner with `scan_en` timed, worst +18.35 ns; 8 chains shift on the final netlist | [r32](runs/r32-release-1-6.rst) |
| sustained rate | at least 32.5 kframes/s (a beat in every 100 MHz `rx_clk` cycle) | every beat of gapless frames at 100 MHz taken, with no receive overflow and no dropped event, on RTL and on the routed netlist; that is 32,552 frames/s | [r32](runs/r32-release-1-6.rst) |
| write-back bound | at most 7 cycles after the read address | 6 cycles on RTL and on the routed netlist | [r32](runs/r32-release-1-6.rst) |
| size | about 31,000 standard cells | 31,542 logic cells; 49,930 placed with scan, tree, repair, antenna and spare cells | [r32](runs/r32-release-1-6.rst) |
| floorplan | square core at 52%, die at most 8.74 mm2 | 2,199.84 um core, 52.0% sized, 54.4% routed; die 2,956 um (8.738 mm2) | [r32](runs/r32-release-1-6.rst) |
| clock plan | registers of `clk` within 0.35 ns, gated within 0.10 ns of the plain ones, srams 0.5 to 0.9 ns ahead | 0.238 / 0.174 / 0.167 ns spread, gated +0.004 / +0.015 / +0.021 ns (slow, typical, fast); srams 0.668 to 0.803 ns ahead at the slow corner | [r32](runs/r32-release-1-6.rst) |
| data transition | at most 1.0 ns on every data pin in both modes | slowest 0.978 ns at the slow corner in both modes (`make transition-check`); sign-off judges the data of `clk` and `rx_clk` | [r32](runs/r32-release-1-6.rst) |
| spare cells | complete groups within 150 um of every logic cell | 127 groups of 13 cells, 24,656 um2 (3.77% of the logic cells' area), farthest logic cell 144.6 um | [r32](runs/r32-release-1-6.rst) |
| power | at least 20% under release 1.1's 67.51 mW | 44.481 mW (-34.1%), clock network 8.638 mW | [r32](runs/r32-release-1-6.rst) |
| clock network power | at most 2% over release 1.2's 8.822 mW, that is 8.998 mW | 8.638 mW (-2.1% against release 1.2): met | [r32](runs/r32-release-1-6.rst) |
| coverage | 90% of lines and branches | 100.0% lines, 99.2% branches | [r32](runs/r32-release-1-6.rst) |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | [r32](runs/r32-release-1-6.rst) |
| static IR drop | 3% per rail | 0.22% (2.62 mV) at 44.481 mW | [r32](runs/r32-release-1-6.rst) |
| DRC, LVS | no violation | DRC 0 markers (the kit's decks and density); LVS clean; 0 router violations | [r32](runs/r32-release-1-6.rst) |

All runs are listed in [runs/runs.rst](runs/runs.rst). Open items stand in
[signoff/pending](signoff/pending). Each mode's worst slack is given as sign-off reports it:
func +0.908 ns (above), shift +18.35 ns at `ev_data[1]` (r32).

## Release 1.6 against release 1.5

Release 1.6 changes the lane's baseline step (commit aed6119) and adds the reset_core phase
that covers it (commit 92991ea). The figures of its run r32 against release 1.5's run r31:

| figure | r31 (release 1.5) | r32 (release 1.6) | target |
|---|---|---|---|
| sign-off and own checks | SIGNOFF PASS 29, every own check | SIGNOFF PASS 29, every own check | the same: met |
| worst setup, func, slow | +0.909 ns | +0.908 ns | at least +0.42 ns: met |
| worst hold | +0.0978 ns (func, fast); shift +0.1015 ns | +0.1000 ns (shift, fast, `u_bank0_5.read_data_q[4]` to `u_bank0_4.read_data_q[53]`); func +0.1004 ns | at least +0.08 ns: met |
| `power_mw` | 44.303 mW | 44.481 mW (+0.40%) | |
| `clock_power_mw` | 8.353 mW | 8.638 mW (+3.41%) | at most 8.998 mW (2% over release 1.2): met |
| tree buffers and delay cells | 1,476 cells, 8.207 mW | 1,517 cells, 8.414 mW | |
| logic cells, placed cells | 31,536, 49,951 | 31,542, 49,930 | |
| receive port skew, slow (sign-off) | 0.368 ns | 0.491 ns | at most 0.5 ns: met |
| receive bus at the pins, slow: setup, hold | +3.12 ns, +0.44 ns | +3.13 ns, +0.43 ns | met, positive |
| spare cells | 123 groups, 23,879 um2 (3.67%), farthest 143.9 um | 127 groups, 24,656 um2 (3.77%), farthest 144.6 um | every logic cell within 150 um of a complete group |
| tie cells | 3,869, farthest pin 57.2 um | 3,898, farthest pin 50.7 um | reach 60 um |
| slowest data edge, slow corner | 0.994 ns | 0.978 ns | at most 1.0 ns: met |
| clock plan, slow: spread / srams ahead / gated | 0.240 ns / 0.682 to 0.774 ns / +0.030 ns | 0.238 ns / 0.668 to 0.803 ns / +0.004 ns | 0.35 ns / 0.5 to 0.9 ns / 0.10 ns |
| sustained rate, write-back | every beat of gapless frames, 6 cycles | every beat of gapless frames, 6 cycles | a beat every `rx_clk` cycle, 7 cycles |
| IR drop, DRC, LVS | 0.21%, 0, clean | 0.22%, 0, clean | 3%, none, clean |

## Power recovery

Release 1.1 is the baseline ([r13](runs/r13-baseline.rst), a rebuild of 9ba32fa that matches r12
to the last digit). Power is sign-off's `power_mw` at the typical corner with the activity of the
workload bench on the final netlist in func; `make power-groups` splits it by group and counts
the placed cells by kind.

| figure | r13 (release 1.1) | r23 (release 1.2) | target |
|---|---|---|---|
| `power_mw` | 67.508 mW | 45.096 mW (-33.2%) | at least 20% lower: met |
| `clock_power_mw` (tree cells, gates, muxes) | 26.277 mW | 8.822 mW (-66.4%) | at least 50% lower: met |
| `sequential_power_mw` | 19.482 mW | 14.769 mW | |
| `combinational_power_mw` | 5.361 mW | 5.115 mW | |
| `macro_power_mw`, `pad_power_mw`, leakage | 8.255, 8.133, 0.017 mW | 8.254, 8.136, 0.015 mW | |
| hold cells | 769 | 295 (-62%) | at least halved: met |
| tie cells | 7,334 | 3,336 (-55%) | at least halved: met |
| clock tree buffers, delay cells and dummy loads | 2,247 | 1,468 | |
| worst setup, func, slow | +1.145 ns | +0.655 ns | at least +0.42 ns: met |
| worst hold | +0.0725 ns | +0.1003 ns | at least +0.08 ns: met |
| logic cells, placed cells | 32,784, 53,709 | 31,324, 46,876 | |

| clock plan, routed and extracted (`make clock-check`) | r13 (release 1.1) | r23 (release 1.2) |
|---|---|---|
| spread of all registers of `clk`, slow / typical / fast (at most 0.35 ns at slow) | 0.824 / 0.547 / 0.412 ns | 0.278 / 0.169 / 0.139 ns |
| gated against plain registers, slow / typical / fast (within 0.10 ns) | +0.007 / +0.024 / +0.020 ns | -0.022 / +0.004 / +0.021 ns |
| srams ahead of all registers, slow (0.5 to 0.9 ns, 0.05 ns kept to either end) | 0.512 to 0.828 ns | 0.692 to 0.797 ns |
| worst clock pin slew, typical (at most 0.150 ns) | 0.066 ns | 0.112 ns |

The tree of `clk` is built by the flow's own script to the clock plan of the specification:
balanced levels, buffers by load, no branch across a macro, repeaters on the trunks, and the
clock gates beside their own trees. The receive, SPI and event clocks keep OpenROAD's tree
builder with `sg13g2_buf_16` on every level, and the leaves of the receive fifo's tree are then
sized by load (r31). The placement estimate cannot hold a spread of 0.35 ns, because the groups' trees extract up to 0.3 ns off it (r19, r20), so the ECO stage balances the
routed tree again on its extracted parasitics, with delay cells ahead of early branches and
the srams, before its timing repairs (runs r20 to r22). The ECO then repairs setup and hold
twice, the second time on the extraction of the first round's routed cells (r22, r23). A mend
stage follows (r29). It extracts the routed database, routes again every net that the
extraction reads in parts, moving a cell of its smallest part, and gives every gate that the
antenna loop left over the limit a diode under its own Metal2. The check stage then fails on
any net still read in parts.

## Spare cells

Release 1.6 carries 127 complete groups of spare cells (1,651 cells, 24,656 um2, 3.77% of the
logic cells' area), so that a logic fix found after the masks are made can go in as a change of
the metal layers and vias only. A group holds two each of `sg13g2_nand2_1`, `sg13g2_nor2_1` and
`sg13g2_inv_1`, and one each of `sg13g2_xnor2_1`, `sg13g2_mux2_1`, `sg13g2_a21oi_1`,
`sg13g2_o21ai_1`, `sg13g2_buf_2`, `sg13g2_sdfrbpq_1` (the chains' scan flip-flop with
asynchronous reset) and `sg13g2_slgcp_1` (the RTL's clock gate). The groups stand where the
logic lies, in the band, the gap, the channels and the edge strips, and every logic cell of the
core lies within 150 um of a complete group's centre. The specification's Spare cells section
gives the mix, its reasons and the placement rule.

![Spare groups](runs/img/r32-spares.png)

Every spare input is tied through the shared tie cells (the flip-flop's `RESET_B` high, every
other input low) and every output is open. The gates carry `dont_touch`; the flip-flops stay
free for the clock tree builder. `make spare-check` judges the final database and is part of
`make signoff`. The views hold the list of spares (`quelea_chip_spares.txt`: instance, cell,
place, group), generated by `flow/spare_list.py`.

A metal-only change on release 1.6 starts from its final database, which a rebuild of commit
92991ea with `THREADS=7` gives again (run r32c, Releases). It takes the nearest complete group,
moves the inputs it needs from their tie net to the logic and connects the output, leaving every cell where it is.
An added register takes its clock from the nearest leaf net of its domain and joins a chain
between two neighbours by `SCD` and `Q`. Sign-off's `frozen` check, with `base_layers` kept
against release 1.6's final database, then shows that only metal and vias changed.

## Releases

Release 1.6 is commit 92991ea, the base for metal-only changes. Its views, the spare-cell list
among them, are built by `make views` and listed in the integration guide's Hand-off views. Run
r32 built its database from an empty build folder (`make gds THREADS=7`) and judged it with
`make signoff THREADS=7 SIGNOFF_FLAGS=--record`: SIGNOFF PASS and every own check passed.
`signoff run --release` on the same database, in a folder of its own, printed SIGNOFF PASS, 30
passed, its record check comparing the run with the `runs/signoff.csv` that r32's recorded run
had written. Run r32c built the commit from a clean checkout with an empty build folder at the
same time, and `make base-compare BASE_BUILD=...` found its final database and GDS equal to
r32's (r32 record). The database therefore comes back from its commit, with the same thread
count, for the `frozen` check of the change that follows. The logic change of release 1.6 went
in through a whole run, not as an ECO on release 1.5, so no ECO script or patch was written
for it and none stands in the tree.

Release 1.5 is commit 8da4e54 (run r31, SIGNOFF PASS and every own check; `--release` SIGNOFF
PASS, 30 passed; its twin r31c gave the same database and GDS), release 1.4 is commit 07f5742
(run r29, the same, with its twin r29c), release 1.3 is commit 6080e0b (run r28, SIGNOFF PASS
and every own check; `--release` SIGNOFF PASS, 30 passed), release 1.2 is commit 2201ec2 (run
r23; `--release` SIGNOFF PASS, 30 passed) and release 1.1 is commit 9ba32fa (run r12;
`--release` SIGNOFF PASS, 30 passed). Each of these is rebuilt from its own commit, whose RTL or
flow differs from main's: `git checkout 8da4e54` (or 07f5742, 6080e0b, 2201ec2, 9ba32fa) in a
fresh clone, then `make signoff` with an empty build folder and the thread count of its run,
`THREADS=7` for releases 1.5, 1.4 and 1.3 (as in r31, r29 and r28), `THREADS=12` for release
1.2 (r23) and `THREADS=8` for release 1.1 (r12). Run r28b rebuilt release 1.3 this way and gave
r28's database byte for byte, and run r13 rebuilt release 1.1 and matched r12 to the last digit.

## Known limits

- Mutants 10, 14 and 90 survive every run; the design review states why no run at the pins can
  see them.
- Timing and extraction leave out the metal fill, which is added to the GDS after extraction.
- Simultaneous switching on the east edge's single I/O supply pair has not been analysed.
- The equivalence check rests 13 of about 19,900 compare points on random simulation, not a
  proof.
- The chip bench holds 12 runs, the most that sign-off takes, so a new scenario must join an
  existing run.
- The spare cells take 3.67% of the logic cells' area, above the usual 1 to 3%, because the
  receive capture and event output registers line the core's west, south and east edges and
  the 150 um reach covers them too.
- Sign-off judges the 1.0 ns transition limit on the data of `clk` and `rx_clk` only. The SPI
  and event output registers and the nets of shift mode (scan enable tree, chain links) are held
  to it by the flow and judged by `make transition-check`, not by sign-off, because a limit on
  the whole design also reaches the output ports, which sign-off judges at the bond pads' pins
  and cannot exempt (r25).
- A release's database comes back exactly from its commit with the thread count of its run
  (`THREADS=7` for releases 1.3 to 1.6); other thread counts were not tried.
- The clock latency of `clk` is about 3.1 ns at the slow corner, since the tree stage's
  matching and the routed balancing add delay cells rather than remove them.
- `repair_timing -recover_power` is not used: after the tree it broke the flow's slew margin on
  285 nets, and `repair_design` then added 433 buffers (design review, case 28).
- The mend stage moves a cell of a split net and shifts the neighbours of a new diode by up to
  a few microns. In r29 it moved a spare `xnor2` 11 um within its group and three cells beside
  the diode, and in r31 the same `xnor2` to the same place, with no diode. In r32 it found
  nothing to mend.
- Sign-off's receive port skew passes with 9 ps to spare (0.491 ns at the slow corner, at most
  0.5 ns, r32). The tree stage sizes the leaves of the receive fifo's tree by load and does not
  look at the skew of the capture registers against the domain's mean, and no check of the flow
  judges it before sign-off, so a later run can fail it there, as r30 did.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and Yosys
(with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and GNU make.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the platform's LEF and Liberty from
`$FLOW_HOME/platforms/ihp-sg13g2`; no kit file is kept in the repository.

## Use

The test command is `make ci`. It runs the reference model's unit tests, the testbench with coverage and mutants through
`signoff`, the lane bench, the flow from RTL through placement, `signoff run --early` on the
placed database and the floorplan check. It takes about 5 minutes on 8 threads.

| target | what it does |
|---|---|
| `make synth` | synthesis, `build/flow/synth.v` and the cell count |
| `make cells` | the lane, a bank and a queue synthesized alone, totals for 1 to 3 lanes |
| `make floorplan pdn place` | pads, macros, power grid and placement, `build/flow/3_place.odb` |
| `make cts route` | clock trees with hold repair in func and shift, global and detailed routing |
| `make eco final gds views` | the ECO stage on the routed database (three rounds of clock balancing, then timing repairs, the mend of split nets and antennas, and the design-rule check), fill, GDS and hand-off views in `build/flow/views` |
| `make signoff` | the whole `signoff run` on the final database, then every own check: scan shift, four-state reset, clock trees, floorplan, current density, pad list, TM2.bR, the netlist bench, tie cells, spare cells, data transitions and the power split. Each runs whatever the others give, and the target fails at the end if any failed; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make power-groups` | sign-off's power of the final database split by group (srams, clock network, registers, logic, repair buffers, pads) and cells by kind, from the files of the last `make signoff` |
| `make tie-check` | every tie net within 8 loads and 60 um on the final database (`TIE_DB` names another) |
| `make spare-check` | every spare group complete and in place, every logic cell within 150 um of one, spare inputs tied, outputs open, none on a clock tree or chain, on the final database (`SPARE_DB` names another) |
| `make transition-check` | every pin of both modes within the 1.0 ns data transition limit and its own limits, at each corner on the final database, with the slowest edge |
| `make base-compare BASE_BUILD=...` | sign-off's `frozen` check (`signoff/base.toml`, every layer kept) and `strmcmp` of this build's final database and GDS against another build of the same commit |
| `make hold-activity` | the registers that hold their value under the sign-off workload, with their clock gates and load enables |
| `make bus-report` | bus plan and board timing figures of the final database at the slow and fast corners; `tests/bus_table.py --report build/flow/reports/bus_report_slow.txt --run rNN --write` then rewrites the measured columns of the specification's bus plan (`--self-test` shows it refuse a truncated report) |
| `make scan-sim xcheck` | scan shift through all chains and the four-state reset simulation on a gate netlist |
| `make pad-list tm2-check` | the pad and bonding list against the integration guide, and TM2.bR on the final GDS |
| `make netlist-bench` | the sustained workload on RTL and on the routed netlist, with the write-back latency of every SRAM |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make lane-bench` | the lane and its banks with the kit's SRAM model |
| `make model-test` | the reference model's unit tests; `python3 tests/gen_cases.py` writes the scenario files of `tests/cases` from the model |
| `python3 tests/rise_sweep.py` | the latest frame after the fresh frame at which a lasting rise of a constant well stays in its residual, with the reset settings (about 50 s) |

`BUILD` and `THREADS` choose the build folder (default `build/flow`) and the thread count
(default 8). A stage is redone when the content of one of its inputs changes. A long run is
started with `flow/background.sh start FOLDER LOG make signoff ...`, which runs it in a session
of its own and records its process group in `FOLDER/run.pgid`, and stopped with
`flow/background.sh stop FOLDER`, which ends that group only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `quelea_chip` |
| `tb/` | chip testbench `quelea_tb` and lane bench `lane_tb` |
| `model/` | bit-exact Python reference model and its tests |
| `tests/` | scenario generator, scenario files in `tests/cases/`, own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration guide, design review |
| `runs/` | run table and records |

The RTL is frozen at commit 3af8a23. Later RTL changes need a reason from a report, a review
or a failing test. One synthesis change followed the review of r08: `flow/synth.tcl` keeps the
lockstep registers of each lane (row, write row, bank enables, issue, index and bank stages) and
each bank's read flag as its own, so that lane 0's banks are no longer driven from lane 1's
registers across the band. One RTL change followed the power review of release 1.1 (run r13,
`make hold-activity`): commit 09f861f puts a clock gate on each entry of the two event queues
and on the register file's settings and counters, whose registers held their value in nearly
every cycle of the sign-off workload. Each gate is enabled by the load condition that the RTL
already had, and the locked testbench passes unchanged. Three RTL changes in the lane followed the
design review's cases 34 to 36. Once its sums stop, a pulse follows the background again, and
its end writes the baselines from the sample. A positive residual below one baseline step moves
the baseline up by one eighth. A well whose background rises and stays therefore holds the new
background and reports its later pulses as a well without the rise does.
