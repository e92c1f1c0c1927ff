# Quelea-LPC

Quelea-LPC is a time-binned lifetime pulse classifier for one readout port of a
single-molecule sequencing sensor. It takes two 9-bit gate counts for each of 6,144 wells
once a frame on a 36-bit source-synchronous bus at 100 MHz, tracks every well's baselines and
noise in twelve 512x64 SRAMs, detects and accumulates fluorescence pulses in two lanes at
120 MHz, classifies each closed pulse by mean intensity and lifetime against eight
programmable centroids, and sends it as a five-beat record on a 16-bit event bus. It is a flat
IHP SG13G2 chip with 81 pads in a 100-lead QFP. Settings are reached over SPI.

![Routed chip](runs/img/r12-routed.png)

Release 1.1 (commit 9ba32fa) is **signed off**: run r12, a whole `make signoff` from a clean
checkout, printed `SIGNOFF PASS quelea: 29 passed`, and every own check of `make signoff`
passed in the same run ([r12 record](runs/r12-signoff-pass.rst)). `signoff run --release` on the
same database also printed `SIGNOFF PASS quelea: 30 passed` (record included).

The main branch carries the power recovery for release 1.2, which has **not** been signed off
yet: a clock tree built by the flow's own script to a skew budget, shared tie cells, clock
gates on the event queues and the register file, and scan chains ordered by clock gate. Its
latest whole run is r17 (commit d412703, [record](runs/r17-power-whole-run.rst)): `SIGNOFF
PASS quelea: 29 passed`, but three own checks of `make signoff` failed, the clock-tree check on
the srams' lead at the slow corner (0.331 to 0.533 ns against the plan's 0.5 to 0.9 ns), the tie
check and the power split, so it is not signed off. Commit 2193d7f mends the power split and one
of the two tie faults; no whole run has used it yet. The section Power recovery gives the state
of each target; the table below gives release 1.1's figures from r12.

## Targets and results

Every figure comes from run r12 unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 120 MHz (8.333 ns), slow corner, 5% OCV | setup +1.145 ns, hold +0.0725 ns, worst of func and shift at every corner, routed and extracted | [r12](runs/r12-signoff-pass.rst) |
| receive clock | 100 MHz, input 1.5 to 6.5 ns | setup +3.11 ns, hold +0.42 ns at the pins, slow corner | [r12](runs/r12-signoff-pass.rst) |
| event bus | 60 MHz forwarded, output 1.0 to 7.5 ns, 8 pF | met at every corner, data-to-clock skew -0.21 to 2.42 ns at the pins | [r12](runs/r12-signoff-pass.rst) |
| SPI | 20 MHz, 40% of the period | met at every corner, `spi_miso` clock-to-output 6.66 to 7.81 ns at the slow corner | [r12](runs/r12-signoff-pass.rst) |
| scan | eight chains, shift at 20 MHz | shift mode met at every corner with `scan_en` timed (setup +19.34 ns); 8 chains shift on the final netlist | [r12](runs/r12-signoff-pass.rst) |
| sustained rate | at least 32.5 kframes/s | 32.557 kframes/s on RTL and on the routed netlist | [r12](runs/r12-signoff-pass.rst) |
| write-back bound | at most 7 cycles after the read address | 6 cycles on RTL and on the routed netlist | [r12](runs/r12-signoff-pass.rst) |
| size | about 31,000 standard cells | 32,784 logic cells; 53,709 placed with scan, tree, repair and antenna cells | [r12](runs/r12-signoff-pass.rst) |
| floorplan | square core at 52%, die at most 8.74 mm2 | 2,199.84 um core, 52.0% sized, 55.9% routed; die 2,956 um (8.738 mm2) | [r12](runs/r12-signoff-pass.rst) |
| clock plan | gated registers within 0.10 ns of the plain ones, srams 0.5 to 0.9 ns ahead | +0.007 / +0.024 / +0.020 ns (slow, typical, fast); srams 0.512 to 0.828 ns ahead at the slow corner | [r12](runs/r12-signoff-pass.rst) |
| coverage | 90% of lines and branches | 99.6% lines, 98.7% branches | [r12](runs/r12-signoff-pass.rst) |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 95% | [r12](runs/r12-signoff-pass.rst) |
| static IR drop | 3% per rail | 0.37% (4.39 mV) at 67.5 mW | [r12](runs/r12-signoff-pass.rst) |
| DRC, LVS | no violation | DRC 0 markers (the kit's decks, 863 rules and density); LVS clean; 0 router violations | [r12](runs/r12-signoff-pass.rst) |

All runs are listed in [runs/runs.rst](runs/runs.rst). Open items stand in
[signoff/pending](signoff/pending). The shift row gives the worst register endpoint; the mode's
worst as sign-off reports it is +18.78 ns at `ev_data[0]` from `u_lane1.sample_q[19]_reg`, and
func's is +1.145 ns at `u_lane1.off_threshold_q[13]_reg` from `u_lane1.word_q[25]_reg` (r12, read
again on the r13 rebuild).

## Power recovery

Release 1.1 is the baseline ([r13](runs/r13-baseline.rst), a rebuild of 9ba32fa that matches r12
to the last digit). Power is sign-off's `power_mw` at the typical corner with the activity of the
workload bench on the final netlist in func; `make power-groups` splits it by group.

| figure | r13 (release 1.1) | r17 | target |
|---|---|---|---|
| `power_mw` | 67.508 mW | 45.138 mW (-33.1%) | at least 20% lower: met |
| `clock_power_mw` (tree cells, gates, muxes) | 26.277 mW | 8.825 mW (-66.4%) | at least 50% lower: met |
| `sequential_power_mw` | 19.482 mW | 14.771 mW | |
| `combinational_power_mw` | 5.361 mW | 5.153 mW | |
| `macro_power_mw`, `pad_power_mw`, leakage | 8.255, 8.133, 0.017 mW | 8.254, 8.135, 0.015 mW | |
| hold cells | 769 | 484 (-37%) | at least halved: not met |
| tie cells | 7,334 | 3,210 (-56%) | at least halved: met |
| clock tree buffers, delay cells and dummy loads | 2,247 | 1,601 | |
| worst setup, func, slow | +1.145 ns | +0.662 ns | at least +0.42 ns: met |
| worst hold | +0.0725 ns | +0.0899 ns (func, fast) | at least +0.08 ns: met |
| logic cells, placed cells | 32,784, 53,709 | 31,324, 47,042 | |

The clock plan of the specification gives fanout, slew, buffer sizes and a skew budget; the own
clock-tree check holds the registers of `clk` to 0.35 ns at the slow corner, the srams to 0.5 to
0.9 ns ahead of them and the gated registers to 0.10 ns of the plain ones.

| clock plan, routed and extracted | r13 (release 1.1) | r17 |
|---|---|---|
| spread of all registers of `clk`, slow / typical / fast (at most 0.35 ns at slow) | 0.824 / 0.547 / 0.412 ns | 0.330 / 0.198 / 0.141 ns |
| gated against plain registers, slow / typical / fast (within 0.10 ns) | +0.007 / +0.024 / +0.020 ns | -0.052 / -0.028 / -0.015 ns |
| srams ahead of all registers, slow (0.5 to 0.9 ns) | 0.512 to 0.828 ns | 0.331 to 0.533 ns, fails |
| worst clock pin slew, typical (at most 0.150 ns) | 0.066 ns | 0.113 ns |

The srams' lead is short because the placement estimate that the matching uses put the 1.1 mm
trunk from the root to the hub at 0.751 ns, against 0.394 ns extracted (r17). A trial with
repeaters on every long clock wire brought the lead inside the plan, but spread the registers
over 0.464 ns ([r18](runs/r18-trunk-repeaters-trial.rst)), and with repeaters on the trunks only
the lead held (0.668 to 0.801 ns) but the registers spread over 0.490 ns
([r19](runs/r19-trunk-repeaters-only.rst)). Runs r14 to r16 tried other layer settings for the
clock wires ([runs](runs/runs.rst)). Main's flow is r17's tree.

## Release 1.1

Release 1.1 is commit 9ba32fa. Its views (GDS, LEF, Liberty at the slow,
typical and fast corners, netlists, SPEF and the SDC of both modes) are built by `make views`
and listed in the integration guide's Hand-off views. The run behind it is r12, the whole
`make signoff` from a clean checkout described above: SIGNOFF PASS and every own check passed.
`signoff run --release` on the same database, in a folder of its own: SIGNOFF PASS, 30 passed,
with the run's figures within 2% of `runs/signoff.csv`. Against release 1.0 (run r10, SIGNOFF
FAIL on DRC), the flow changed the active, poly and Metal2 fill, the pad straps' clearance and
the clock tree's matching (r11 and r12 records); the RTL is unchanged.

Release 1.1 is rebuilt from its own commit, whose flow and RTL differ from main's:
`git checkout 9ba32fa`, then `make signoff THREADS=8` with an empty build folder. Run r13 did
this to the final database and matched r12 to the last digit. `runs/signoff.csv` on main is
still r12's record, since no later run has been signed off.

## Known limits

- Mutants 10, 14 and 90 survive every run; the design review states why no run at the pins can
  see them.
- Timing and extraction leave out the metal fill, which is added to the GDS after extraction.
- Simultaneous switching on the east edge's single I/O supply pair has not been analysed.
- Lane 1's write buses start just below the band, in the column gap between its S1 banks, and
  two nets of each cross the band's midline (bus plan).
- The equivalence check rests 13 of 19,970 compare points on random simulation, not a proof.
- Release 1.1's clock tree is matched on placement estimates with aims measured against
  extraction in r10 and r11, its srams lead by 0.512 to 0.828 ns, and its hold at sign-off is
  +0.0725 ns, 7.5 ps under the ECO's margin of 0.08 ns (r12).
- Main's tree is matched by placement estimates to the plan's own aims, but those estimates
  do not track extraction: in r14 to r17 the routed registers arrived 0.2 to 0.4 ns earlier
  or later against the srams than estimated, depending on how the long trunks and the leaves
  were routed, so the srams' lead has not stayed inside 0.5 to 0.9 ns in every run.
- Lane 1's base-step paths (`u_lane1.base0_step_q`, `base1_step_q`) lose 0.8 to 2.0 ns of setup
  between global and detailed routing on main's placement, where single-drive cells drive 100
  to 140 fF of wire in the south channel; the ECO repairs them, short of its 0.5 ns margin.
- `make tie-check` fails on main's flow: one pin lies 61.3 um from its tie cell against the
  60 um reach, after the tree stage's legalization (r17, and a tree stage on r17's placement).
- `repair_timing -recover_power` is not used: after the tree it broke the flow's slew margin on
  285 nets, and `repair_design` then added 433 buffers.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and Yosys
(with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and GNU make.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the platform's LEF and Liberty from
`$FLOW_HOME/platforms/ihp-sg13g2`; no kit file is kept in the repository.

## Use

The test command is `make ci`. It runs the testbench with coverage and mutants through
`signoff`, the lane bench, the flow from RTL through placement, `signoff run --early` on the
placed database and the floorplan check. It takes about 5 minutes on 8 threads.

| target | what it does |
|---|---|
| `make synth` | synthesis, `build/flow/synth.v` and the cell count |
| `make cells` | the lane, a bank and a queue synthesized alone, totals for 1 to 3 lanes |
| `make floorplan pdn place` | pads, macros, power grid and placement, `build/flow/3_place.odb` |
| `make cts route` | clock trees with hold repair in func and shift, global and detailed routing |
| `make eco final gds views` | the ECO stage on the routed database with its design-rule check, fill, GDS and hand-off views in `build/flow/views` |
| `make signoff` | the whole `signoff run` on the final database, then every own check: scan shift, four-state reset, clock trees, floorplan, current density, pad list, TM2.bR, the netlist bench, tie cells and the power split. Each runs whatever the others give, and the target fails at the end if any failed; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make power-groups` | sign-off's power of the final database split by group (srams, clock network, registers, logic, repair buffers, pads) and cells by kind, from the files of the last `make signoff` |
| `make tie-check` | every tie net within 8 loads and 60 um on the final database (`TIE_DB` names another) |
| `make hold-activity` | the registers that hold their value under the sign-off workload, with their clock gates and load enables |
| `make bus-report` | bus plan and board timing figures of the final database at the slow and fast corners |
| `make scan-sim xcheck` | scan shift through all chains and the four-state reset simulation on a gate netlist |
| `make pad-list tm2-check` | the pad and bonding list against the integration guide, and TM2.bR on the final GDS |
| `make netlist-bench` | the sustained workload on RTL and on the routed netlist, with the write-back latency of every SRAM |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make lane-bench` | the lane and its banks with the kit's SRAM model |

`BUILD` and `THREADS` choose the build folder (default `build/flow`) and the thread count
(default 8). A stage is redone when the content of one of its inputs changes.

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
already had, and the locked testbench passes unchanged.
