Runs
====

Each run that decided something has a record beside this table. Slack is at the slow corner
(1.08 V, 125 C) in ``func`` mode on ``clk``, with 5% derates and the specification's
uncertainty. Until a clock tree is built, clocks are ideal and wires are estimated.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 10 10 8 16

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - :doc:`r01-trial-synthesis`
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32,507 logic cells, 0.554 mm\ :sup:`2`
   * - :doc:`r02-trial-placement`
     - global and detailed placement
     - +0.85
     - 0.00
     - not run
     - not run
     - not run
     - core 4.823 mm\ :sup:`2`, 50.4%
   * - :doc:`r03-first-bench`
     - RTL testbench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r04-mutants`
     - RTL testbench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r05-first-full-pass`
     - GDS, sign-off without scan
     - +0.641
     - 0.00
     - -0.286 (func), -2.537 (shift)
     - 0
     - 0 router; deck: 6 density rules
     - 49,959 cells, 52.9%
   * - :doc:`r06-scanned-pass`
     - GDS, sign-off without the decks
     - -0.705
     - -2.433
     - -0.146 (func), -2.687 (shift)
     - 0 (after the Metal4 and Metal5 reserve)
     - 0 router; 1 supply short, since fixed
     - 52,839 cells, 55.7%
   * - :doc:`r07-whole-run`
     - GDS from a clean checkout, whole sign-off
     - -0.705
     - -2.433
     - -0.146 (func), -2.687 (shift)
     - 0
     - 0 router; LVS clean; DRC not finished
     - 52,839 cells, 55.7%
   * - :doc:`r08-eco-pass`
     - GDS, ECO stage, whole sign-off with the decks
     - +0.175
     - 0.00
     - +0.050 (func and shift)
     - 0
     - 0 router; LVS clean; DRC: 3 Metal2 density windows after the fill fix
     - 53,287 cells, 56%
   * - :doc:`r09-closure-trial`
     - GDS, sign-off without the testbench groups and DRC
     - +1.043
     - 0.00
     - +0.080 (func and shift)
     - 22, then 0 at a 5% reserve
     - 0 router; LVS clean; DRC not run
     - 53,799 cells, 55.9%
   * - :doc:`r10-closure-whole-run`
     - GDS from a clean checkout, whole sign-off and every own check
     - +1.092
     - 0.00
     - +0.078 (func and shift)
     - 0
     - 0 router; LVS clean; DRC: GFil.c 3, TM1.b 1, since fixed
     - 53,726 cells, 55.9%
   * - :doc:`r11-clock-tree-whole-run`
     - GDS from a clean checkout, whole sign-off and every own check
     - +1.038
     - 0.00
     - +0.074 (func and shift)
     - 0
     - 0 router; LVS clean; DRC 0 markers
     - 53,684 cells, 55.9%
   * - :doc:`r12-signoff-pass`
     - GDS from a clean checkout, whole sign-off and every own check: SIGNOFF PASS
     - +1.145
     - 0.00
     - +0.0725 (func, fast)
     - 0
     - 0 router; LVS clean; DRC 0 markers
     - 53,709 cells, 55.9%
   * - :doc:`r13-baseline`
     - rebuild of release 1.1 to the final database, sign-off's power, power split and clock latency
     - as r12
     - 0.00
     - as r12
     - 0
     - not run
     - 53,709 cells, 67.508 mW
   * - :doc:`r14-tree-trial`
     - new tree and netlist to the final database (development build), clock check only
     - +0.076 after the ECO
     - 0.00
     - not timed
     - 0
     - 0 router; not run
     - 408 hold cells
   * - :doc:`r15-upper-layer-clocks`
     - clean checkout, stopped in the ECO after reading the routed clocks
     - -1.197 before the ECO
     - -2.43
     - -0.417 before the ECO
     - 0
     - 0 router; not run
     - 144 hold cells after the tree
   * - :doc:`r16-averaged-clock-figures`
     - clean checkout, stopped in the ECO after reading the routed clocks
     - -1.510 before the ECO
     - -2.32
     - -0.317 before the ECO
     - 0
     - 0 router; not run
     - 212 hold cells after the tree
   * - :doc:`r17-power-whole-run`
     - GDS from a clean checkout, whole sign-off and every own check: SIGNOFF PASS, own clock-tree, tie and power checks failed
     - +0.662
     - 0.00
     - +0.0899 (func, fast)
     - 0
     - 0 router; LVS clean; DRC 0 markers
     - 47,042 cells, 45.138 mW
   * - :doc:`r18-trunk-repeaters-trial`
     - trial of r17's placement to detailed routing, clock check only
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 71 clock repeaters
   * - :doc:`r19-trunk-repeaters-only`
     - trial to detailed routing, clock check only
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router; not run
     - 34 clock repeaters
   * - :doc:`r20-routed-balancing-trial`
     - one round of clock balancing on r19's routed database, rerouted and extracted
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router; not run
     - 64 delay cells, spread 0.490 to 0.274 ns
   * - :doc:`r21-balanced-whole-run`
     - GDS from a clean checkout, sign-off stopped in its decks: 45 open nets, clock spread 0.356 ns
     - +0.432 after the ECO, unextracted
     - 0.00
     - not read
     - 0
     - 0 router; 45 opens in routing and LVS
     - 307 hold cells, 3,336 tie cells
   * - :doc:`r22-balanced-clock-plan`
     - GDS from a clean checkout, whole sign-off and every own check: SIGNOFF PASS, setup and hold under the targets
     - +0.097
     - 0.00
     - +0.0445 (func and shift, fast)
     - 0
     - 0 router; LVS clean; DRC 0 markers
     - 46,861 cells, 45.079 mW
   * - :doc:`r23-release-1-2`
     - GDS from a clean checkout, whole sign-off and every own check, then ``--release``: SIGNOFF PASS, release 1.2
     - +0.655
     - 0.00
     - +0.1003
     - 0
     - 0 router; LVS clean; DRC 0 markers
     - 46,876 cells, 45.096 mW
   * - :doc:`r24-spares-and-transition-limit`
     - spare cells and the 1.0 ns transition limit, from a clean checkout: stopped in the ECO on the output ports (STA-0100)
     - +0.998 at global route; +1.059 extracted ahead of the ECO (rerun by hand)
     - 0.00
     - not read
     - 0
     - not run
     - 119 spare groups, 3,876 tie cells at placement
   * - :doc:`r25-transition-limit-probes`
     - sign-off's electrical check on r23 under three forms of the limit; whole run stopped at global route
     - +0.808 at global route
     - 0.00
     - not read
     - 0
     - not run
     - 126 spare groups
   * - :doc:`r26-base-pair`
     - whole run and its twin from two clean checkouts of one commit: equal databases, SIGNOFF PASS, spare check and scan shift failed
     - +0.960
     - 0.00
     - +0.1000 (func, fast)
     - 0
     - 0 router; LVS clean; DRC 0 markers
     - 49,505 cells, 44.902 mW
   * - :doc:`r27-firm-spares`
     - whole run and its twin with FIRM spares: stopped at global route (DPL-0033)
     - not read
     - not read
     - not read
     - not read
     - not run
     - 128 spare groups
   * - :doc:`r28-release-1-3`
     - whole run and its twin from two clean checkouts, whole sign-off and every own check, then ``--release``: SIGNOFF PASS, release 1.3, equal databases
     - +0.950
     - 0.00
     - +0.1003 (func, fast)
     - 0
     - 0 router; LVS clean; DRC 0 markers
     - 49,498 cells, 44.904 mW, 128 spare groups
   * - :doc:`r29-release-1-4`
     - the lane's tracking rule, the mend stage, whole sign-off and every own check, then ``--release``: SIGNOFF PASS, release 1.4; twin r29c from a clean checkout
     - +0.967
     - 0.00
     - +0.0994 (func, fast)
     - 0
     - 0 router; LVS clean; DRC 0 markers
     - 49,858 cells, 45.223 mW
   * - :doc:`r30-fifo-tree-port-skew`
     - the lane's end rule and a fifo tree sized by load, whole run; sign-off stopped after its clocks check failed on the receive port skew (0.680 ns, at most 0.5)
     - +0.911
     - 0.00
     - +0.1006 (func, fast)
     - 0
     - 0 router; LVS and DRC stopped
     - 44.089 mW
   * - :doc:`r31-release-1-5`
     - r30 from the tree stage with only the fifo tree's leaves sized by load, whole sign-off and every own check, then ``--release``: SIGNOFF PASS, release 1.5; twin r31c from a clean checkout, equal databases
     - +0.909
     - 0.00
     - +0.0978 (func, fast)
     - 0
     - 0 router; LVS clean; DRC 0 markers
     - 49,951 cells, 44.303 mW, clock network 8.353 mW
   * - :doc:`r32-release-1-6`
     - the closed well's take-up of a lasting rise, whole run from an empty folder, whole sign-off and every own check, then ``--release``: SIGNOFF PASS, release 1.6; twin r32c from a clean checkout, equal databases
     - +0.908
     - 0.00
     - +0.1000 (shift, fast)
     - 0
     - 0 router; LVS clean; DRC 0 markers
     - 49,930 cells, 44.481 mW, clock network 8.638 mW
