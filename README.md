# Quelea-LPC

Quelea-LPC is a time-binned lifetime pulse classifier for one readout port of a
single-molecule sequencing sensor. It takes two 9-bit gate counts for each of 6,144 wells
once a frame on a 36-bit source-synchronous bus at 100 MHz, tracks every well's baselines and
noise in twelve 512x64 SRAMs, detects and accumulates fluorescence pulses in two lanes at
120 MHz, classifies each closed pulse by mean intensity and lifetime against eight
programmable centroids, and sends it as a five-beat record on a 16-bit event bus. It is a flat
IHP SG13G2 chip with 81 pads in a 100-lead QFP. Settings are reached over SPI.

![Routed chip](runs/img/r12-routed.png)

The chip is **signed off**: run r12, a whole `make signoff` from a clean checkout (commit
68269c6, with `signoff/pending` of 27d8eb5), printed `SIGNOFF PASS quelea: 29 passed`, and every
own check of `make signoff` passed in the same run ([r12 record](runs/r12-signoff-pass.rst)).
`signoff/pending` is empty. `signoff run --release` on the same database also printed
`SIGNOFF PASS quelea: 30 passed` (record included).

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
[signoff/pending](signoff/pending).

## Release 1.1

Release 1.1 is the commit that carries this section. Its views (GDS, LEF, Liberty at the slow,
typical and fast corners, netlists, SPEF and the SDC of both modes) are built by `make views`
and listed in the integration guide's Hand-off views. The run behind it is r12, the whole
`make signoff` from a clean checkout described above: SIGNOFF PASS and every own check passed.
`signoff run --release` on the same database, in a folder of its own: SIGNOFF PASS, 30 passed,
with the run's figures within 2% of `runs/signoff.csv`. Against release 1.0 (run r10, SIGNOFF
FAIL on DRC), the flow changed the active, poly and Metal2 fill, the pad straps' clearance and
the clock tree's matching (r11 and r12 records); the RTL is unchanged.

## Known limits

- Mutants 10, 14 and 90 survive every run; the design review states why no run at the pins can
  see them.
- Timing and extraction leave out the metal fill, which is added to the GDS after extraction.
- Simultaneous switching on the east edge's single I/O supply pair has not been analysed.
- Lane 1's write buses start just below the band, in the column gap between its S1 banks, and
  two nets of each cross the band's midline (bus plan).
- The equivalence check rests 13 of 19,970 compare points on random simulation, not a proof.
- The clock tree is matched on placement estimates with aims measured against extraction in
  r10 and r11 (gated registers -0.12 ns, sram lead 0.87 ns). The outer srams' clock branches
  detour round the middle row's sram, so the srams' leads spread over 0.32 ns, and `u_bank1_4`
  passes the clock plan's 0.5 ns with 0.012 ns to spare (r12). A changed placement needs the
  aims measured again.
- Hold at sign-off is +0.0725 ns on an event-queue path at the fast corner, 7.5 ps under the
  ECO's repair margin of 0.08 ns. The ECO read +0.082 ns after its repair, before its new nets
  were routed and extracted (r12).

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
| `make signoff` | the whole `signoff run` on the final database, then every own check: scan shift, four-state reset, clock trees, floorplan, current density, pad list, TM2.bR and the netlist bench. Each runs whatever the others give, and the target fails at the end if any failed; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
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
registers across the band. The RTL itself is unchanged.
