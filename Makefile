SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/flow
THREADS ?= 8
DESIGN ?= design.json
SDC ?= constraints/func.sdc

export FLOW_BUILD := $(BUILD)
export FLOW_SDC := $(SDC)
export RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_LEFS := $(KIT_LEF)/sg13g2_tech.lef,$(KIT_LEF)/sg13g2_stdcell.lef,$(KIT_LEF)/sg13g2_io.lef,$(KIT_LEF)/bondpad_70x70.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYOUT_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds,$(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds

# each stage logs to logs/STAGE.log, adds its run time to logs/times.txt and leaves no output when it fails
define run
	@rm -f $@
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); $(2) 2>&1 | tee $(BUILD)/logs/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
endef

.PHONY: ci bench lane-bench synth cells floorplan pdn place early floorplan-check clean-flow FORCE \
    cts route eco final gds views clock-check

ci: model-test bench lane-bench place early floorplan-check scan-sim xcheck

# the reference model's unit tests
.PHONY: model-test
model-test:
	python3 -m unittest model/test_quelea_model.py

# the chip bench with coverage and mutants, from the project root
bench:
	@mkdir -p $(BUILD)
	signoff run signoff/quelea.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# lane and six banks with the kit's SRAM model; prints the write-back latency
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

lane-bench:
	@mkdir -p $(BUILD)/lane_tb
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	    --top-module lane_tb -j $(THREADS) --Mdir $(BUILD)/lane_tb -o lane_tb \
	    $(SRAM_MODELS) rtl/sram_512x64.sv rtl/bank.sv rtl/lane.sv tb/lane_tb.sv > $(BUILD)/lane_tb/build.log
	$(BUILD)/lane_tb/lane_tb +test=lane | tee $(BUILD)/lane_tb/run.log
	grep -qx 'BENCH PASS' $(BUILD)/lane_tb/run.log
	! grep -q 'BENCH FAIL' $(BUILD)/lane_tb/run.log

# the sustained workload on the RTL and on the routed netlist (or GATE_NETLIST), with a monitor
# bound to every SRAM macro. The RTL run must then fail with a write-back bound one cycle under its
# own figure and with a frame rate limit above its own
BENCH_NETLIST = $(if $(filter undefined file,$(origin GATE_NETLIST)),$(BUILD)/6_final.v,$(GATE_NETLIST))

.PHONY: netlist-bench
netlist-bench: $(BENCH_NETLIST)
	@mkdir -p $(BUILD)/logs
	python3 tests/netlist_bench.py --work $(BUILD)/netlist_bench/rtl -j $(THREADS) \
	    | tee $(BUILD)/logs/netlist_bench_rtl.log
	python3 tests/netlist_bench.py --work $(BUILD)/netlist_bench/final --netlist $(BENCH_NETLIST) -j $(THREADS) \
	    | tee $(BUILD)/logs/netlist_bench_final.log
	bound=$$(( $$(sed -n 's/^FIGURE writeback_cycles //p' $(BUILD)/logs/netlist_bench_rtl.log) - 1 )); \
	! python3 tests/netlist_bench.py --work $(BUILD)/netlist_bench/rtl --reuse --writeback-bound $$bound \
	    > $(BUILD)/logs/netlist_bench_bound.log && \
	grep -q "^WRITEBACK FAIL: write-back $$(( bound + 1 )) cycles after the address register, bound $$bound$$" \
	    $(BUILD)/logs/netlist_bench_bound.log
	! python3 tests/netlist_bench.py --work $(BUILD)/netlist_bench/rtl --reuse --min-rate 40 \
	    > $(BUILD)/logs/netlist_bench_rate.log
	grep -q '^NETLIST BENCH FAIL: rtl: [0-9.]* kframes/s, under 40' $(BUILD)/logs/netlist_bench_rate.log

early: $(BUILD)/3_place.odb
	signoff run signoff/quelea.toml -j $(THREADS) --early $(BUILD)/3_place.odb --out $(BUILD)/signoff-early

# the check must also fail on a floorplan that breaks every target
floorplan-check: $(BUILD)/3_place.odb
	openroad -python -no_splash -no_init tests/check_floorplan.py $(BUILD)/3_place.odb
	! openroad -python -no_splash -no_init tests/check_floorplan.py --def tests/cases/floorplan_bad.def \
	    --config tests/cases/floorplan_bad_config.tcl --pending none > $(BUILD)/logs/floorplan_bad.log

# gate-level checks on the placed netlist, or on another one given as GATE_NETLIST. each must
# also fail on a broken copy that it writes itself
GATE_NETLIST ?= $(BUILD)/3_place.v

$(BUILD)/3_place.v: $(BUILD)/3_place.odb ;
$(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

.PHONY: scan-sim xcheck

# shift through all eight chains, then a copy with one open link and one whose core reset
# synchronizer is not bypassed in test mode
scan-sim: $(GATE_NETLIST)
	@mkdir -p $(BUILD)/logs
	python3 tests/scan_shift/scan_shift.py $(GATE_NETLIST) --work $(BUILD)/scan_shift -j $(THREADS)
	! python3 tests/scan_shift/scan_shift.py $(GATE_NETLIST) --work $(BUILD)/scan_shift_link --break link \
	    -j $(THREADS) > $(BUILD)/logs/scan_shift_link.log
	grep -q '^SCAN SHIFT FAIL: chain' $(BUILD)/logs/scan_shift_link.log
	! python3 tests/scan_shift/scan_shift.py $(GATE_NETLIST) --work $(BUILD)/scan_shift_bypass --break bypass \
	    -j $(THREADS) > $(BUILD)/logs/scan_shift_bypass.log
	grep -q '^SCAN SHIFT FAIL: chain' $(BUILD)/logs/scan_shift_bypass.log

# four-state reset in functional mode, then a copy whose ev_clk divider has no reset
xcheck: $(GATE_NETLIST)
	@mkdir -p $(BUILD)/logs
	python3 tests/xcheck/xcheck.py $(GATE_NETLIST) --work $(BUILD)/xcheck
	! python3 tests/xcheck/xcheck.py $(GATE_NETLIST) --work $(BUILD)/xcheck_reset --break reset \
	    > $(BUILD)/logs/xcheck_reset.log
	grep -q '^XCHECK FAIL: ev_clk is' $(BUILD)/logs/xcheck_reset.log

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb
cells: $(BUILD)/reports/cell_count_lanes.txt

# a stage runs again when the content of one of its inputs changes, not its date
$(BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/stamps/synth.md5: $(DESIGN) $(RTL_FILES) flow/config.tcl flow/synth.tcl flow/cell_count.py
$(BUILD)/stamps/floorplan.md5: $(BUILD)/synth.v $(SDC) flow/config.tcl flow/floorplan.tcl flow/scan_replace.tcl
$(BUILD)/stamps/pdn.md5: $(BUILD)/2_1_floorplan.odb flow/config.tcl flow/pdn.tcl flow/pad_straps.tcl flow/tm2_spacing.tcl
$(BUILD)/stamps/place.md5: $(BUILD)/2_2_pdn.odb $(SDC) flow/config.tcl flow/place.tcl flow/layout_image.py flow/scan_stitch.tcl \
    flow/spares.tcl flow/spare_plan.py flow/clock_sources.tcl
$(BUILD)/stamps/cells.md5: $(BUILD)/stamps/synth.md5

$(BUILD)/synth.v: $(BUILD)/stamps/synth.md5
	$(call run,1_synth,yosys -c flow/synth.tcl)
	python3 flow/cell_count.py $(BUILD)/reports quelea_chip

$(BUILD)/reports/cell_count_lanes.txt: $(BUILD)/stamps/cells.md5 $(BUILD)/synth.v
	$(call run,1_synth_lane,SYNTH_TOP=lane yosys -c flow/synth.tcl)
	$(call run,1_synth_bank,SYNTH_TOP=bank yosys -c flow/synth.tcl)
	$(call run,1_synth_event_queue,SYNTH_TOP=event_queue yosys -c flow/synth.tcl)
	python3 flow/cell_count.py $(BUILD)/reports quelea_chip --share lane=1 bank=6 event_queue=1

$(BUILD)/2_1_floorplan.odb: $(BUILD)/stamps/floorplan.md5
	$(call run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/2_2_pdn.odb: $(BUILD)/stamps/pdn.md5
	$(call run,2_2_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/3_place.odb: $(BUILD)/stamps/place.md5
	@rm -f $(BUILD)/3_place.def $(BUILD)/reports/3_place.png
	$(call run,3_place,$(OPENROAD) flow/place.tcl)
	klayout -zz -r flow/layout_image.py -rd layout=$(BUILD)/3_place.def -rd lefs=$(LAYOUT_LEFS) \
	    -rd image=$(BUILD)/reports/3_place.png -rd size=1200

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(BUILD)/views/quelea_chip.lef

$(BUILD)/stamps/cts.md5: $(BUILD)/3_place.odb $(SDC) constraints/shift.sdc flow/config.tcl flow/open.tcl flow/cts.tcl flow/repair.tcl \
    flow/clock_sources.tcl
$(BUILD)/stamps/groute.md5: $(BUILD)/4_cts.odb $(SDC) flow/config.tcl flow/open.tcl flow/groute.tcl flow/route_layers.tcl \
    flow/congestion_map.tcl flow/congestion_image.py
$(BUILD)/stamps/droute.md5: $(BUILD)/5_1_grt.odb $(SDC) flow/config.tcl flow/open.tcl flow/droute.tcl flow/antennas.tcl
$(BUILD)/stamps/eco.md5: $(BUILD)/5_2_route.odb $(SDC) constraints/shift.sdc flow/config.tcl flow/open.tcl flow/extract.tcl \
    flow/route_layers.tcl flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/antennas.tcl flow/drv.tcl \
    flow/eco_check.tcl flow/clock_balance.tcl flow/reroute.tcl
$(BUILD)/stamps/mend.md5: $(BUILD)/5_4_drv_route.odb $(SDC) constraints/shift.sdc flow/config.tcl flow/open.tcl \
    flow/extract.tcl flow/route_layers.tcl flow/eco_extract.tcl flow/split_nets.py flow/route_mend.tcl flow/drv.tcl \
    flow/eco_check.tcl flow/reroute.tcl
$(BUILD)/stamps/final.md5: $(BUILD)/5_3_eco.odb $(SDC) flow/config.tcl flow/open.tcl flow/extract.tcl flow/finish.tcl \
    flow/routed_image.py
$(BUILD)/stamps/gds.md5: $(BUILD)/6_final.def flow/config.tcl flow/gds.py
$(BUILD)/stamps/views.md5: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(SDC) constraints/shift.sdc flow/config.tcl flow/open.tcl \
    flow/views.tcl flow/spare_list.py flow/spare_image.py

# the tree, then timing repair one mode and corner a session
$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts.md5
	$(call run,4_1_tree,$(OPENROAD) flow/cts.tcl)
	$(call run,4_2_repair_slow,REPAIR_MODE=func REPAIR_CORNER=slow REPAIR_INPUT=4_1_tree.odb \
	    REPAIR_OUTPUT=4_2_repair_slow.odb $(OPENROAD) flow/repair.tcl)
	$(call run,4_3_repair_fast,REPAIR_MODE=func REPAIR_CORNER=fast REPAIR_INPUT=4_2_repair_slow.odb \
	    REPAIR_OUTPUT=4_3_repair_fast.odb $(OPENROAD) flow/repair.tcl)
	$(call run,4_4_repair_shift_slow,REPAIR_MODE=shift REPAIR_CORNER=slow REPAIR_INPUT=4_3_repair_fast.odb \
	    REPAIR_OUTPUT=4_4_repair_shift_slow.odb $(OPENROAD) flow/repair.tcl)
	$(call run,4_5_repair_shift_fast,REPAIR_MODE=shift REPAIR_CORNER=fast REPAIR_INPUT=4_4_repair_shift_slow.odb \
	    REPAIR_OUTPUT=4_cts.odb $(OPENROAD) flow/repair.tcl)

# insertion delay and skew per domain on the routed chip with its extracted parasitics; the check
# must also fail on the placed database, whose clocks are still ideal, and on the routed one with
# delay cells ahead of one register's clock pin
clock-check: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs
	! CLOCK_TREE_DB=$(BUILD)/3_place.odb openroad -no_init -no_splash -exit tests/check_clock_tree.tcl \
	    > $(BUILD)/logs/clock_tree_bad.log 2>&1
	! CLOCK_TREE_DB=$(BUILD)/6_final.odb CLOCK_TREE_SPEF=$(BUILD)/6_final_slow.spef CLOCK_TREE_BREAK=spread \
	    openroad -no_init -no_splash -exit tests/check_clock_tree.tcl > $(BUILD)/logs/clock_tree_spread_bad.log 2>&1
	grep -q 'FAIL the registers of clk spread over' $(BUILD)/logs/clock_tree_spread_bad.log
	failed=0; for corner in slow typ fast; do \
	    CLOCK_TREE_DB=$(BUILD)/6_final.odb CLOCK_TREE_CORNER=$$corner CLOCK_TREE_SPEF=$(BUILD)/6_final_$$corner.spef \
	    CLOCK_TREE_REPORT=$(BUILD)/reports/clock_tree_$$corner.txt \
	    openroad -no_init -no_splash -exit tests/check_clock_tree.tcl || failed=1; done; \
	test $$failed = 0

# power of the sign-off run by group (srams, clock network, registers, logic, repair buffers, pads),
# recomputed from the files that the run left. It must fail on a truncated activity file
POWER_SIGNOFF ?= $(BUILD)/signoff
.PHONY: power-groups
power-groups:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	head -c 2000000 $(POWER_SIGNOFF)/activity/activity.tcl > $(BUILD)/logs/activity_truncated.tcl
	! POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_ACTIVITY=$(BUILD)/logs/activity_truncated.tcl \
	    POWER_REPORT=$(BUILD)/logs/power_groups_bad.txt openroad -no_init -no_splash -exit flow/power_groups.tcl \
	    > $(BUILD)/logs/power_groups_bad.log 2>&1
	grep -qE "power groups: (unparsed line [0-9]+ of|.* ends before)" $(BUILD)/logs/power_groups_bad.log
	POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_REPORT=$(BUILD)/reports/power_groups.txt \
	    openroad -no_init -no_splash -exit -threads $(THREADS) flow/power_groups.tcl \
	    > $(BUILD)/logs/power_groups.log 2>&1 || { tail -5 $(BUILD)/logs/power_groups.log; exit 1; }
	cat $(BUILD)/reports/power_groups.txt

$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/groute.md5
	$(call run,5_1_grt,$(OPENROAD) flow/groute.tcl)
	@rm -f $(BUILD)/reports/5_1_congestion.csv
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) flow/congestion_map.tcl \
	    > $(BUILD)/logs/5_1_congestion_map.log 2>&1
	python3 flow/congestion_image.py $(BUILD)/reports/5_1_congestion.csv $(BUILD)/reports/5_1_congestion.png

$(BUILD)/5_2_route.odb: $(BUILD)/stamps/droute.md5
	$(call run,5_2_route,$(OPENROAD) flow/droute.tcl)

# clock balancing on the routed database with its extracted parasitics, a round at a time: delay
# cells ahead of the early parts of the tree, a reroute of the touched nets and a fresh extraction.
# The later rounds correct what the earlier rounds' routing moved, and add nothing once settled.
CLOCK_ROUNDS := 1 2 3
MEND_ROUNDS := 1 2 3

# the last repairs on the routed database, one mode and corner a session with the parasitics of its
# wires, then one session that legalizes the new cells and reroutes the touched nets. The repairs
# run twice, because the reroute moves the sram inputs' hold and lane 1's setup by up to 0.3 ns
# (r22), and the second round sees the first round's cells extracted. A last round
# sizes up what a fresh extraction still shows over a slew, capacitance or fanout limit, and the
# stage fails if any pin is left over one at the slow or typical corner in either mode
ECO_SESSIONS := func_slow func_fast shift_slow shift_fast
DRV_SESSIONS := func_slow func_typ shift_slow shift_typ
$(BUILD)/5_4_drv_route.odb: $(BUILD)/stamps/eco.md5
	input=5_2_route.odb; for round in $(CLOCK_ROUNDS); do \
	    ECO_INPUT=$$input ECO_SPEF=5_3_clock_$${round}_input $(OPENROAD) flow/eco_extract.tcl \
	    > $(BUILD)/logs/5_3_clock_$${round}_extract.log 2>&1 || exit 1; \
	    ECO_INPUT=$$input ECO_SPEF=5_3_clock_$${round}_input ECO_OUTPUT=5_3_clock_$$round.odb \
	    $(OPENROAD) flow/clock_balance.tcl > $(BUILD)/logs/5_3_clock_$$round.log 2>&1 || exit 1; \
	    cat $(BUILD)/reports/5_3_clock_$$round.txt; \
	    if grep -q '^cells .' $(BUILD)/5_3_clock_$${round}_touched.txt; then \
	    ECO_INPUT=5_3_clock_$$round.odb ECO_OUTPUT=5_3_clock_$${round}_route.odb \
	    ECO_TOUCHED=5_3_clock_$${round}_touched.txt $(OPENROAD) flow/eco_route.tcl \
	    > $(BUILD)/logs/5_3_clock_$${round}_route.log 2>&1 || exit 1; \
	    else cp $(BUILD)/$$input $(BUILD)/5_3_clock_$${round}_route.odb; fi; \
	    input=5_3_clock_$${round}_route.odb; done; cp $(BUILD)/$$input $(BUILD)/5_3_clock.odb
	$(call run,5_3_eco_extract,ECO_INPUT=5_3_clock.odb ECO_SPEF=5_3_eco_input $(OPENROAD) flow/eco_extract.tcl)
	$(call run,5_3_eco_func_slow,ECO_MODE=func ECO_CORNER=slow ECO_INPUT=5_3_clock.odb \
	    ECO_OUTPUT=5_3_eco_func_slow.odb $(OPENROAD) flow/eco.tcl)
	$(call run,5_3_eco_func_fast,ECO_MODE=func ECO_CORNER=fast ECO_INPUT=5_3_eco_func_slow.odb \
	    ECO_OUTPUT=5_3_eco_func_fast.odb $(OPENROAD) flow/eco.tcl)
	$(call run,5_3_eco_shift_slow,ECO_MODE=shift ECO_CORNER=slow ECO_INPUT=5_3_eco_func_fast.odb \
	    ECO_OUTPUT=5_3_eco_shift_slow.odb $(OPENROAD) flow/eco.tcl)
	$(call run,5_3_eco_shift_fast,ECO_MODE=shift ECO_CORNER=fast ECO_INPUT=5_3_eco_shift_slow.odb \
	    ECO_OUTPUT=5_3_eco_shift_fast.odb $(OPENROAD) flow/eco.tcl)
	$(call run,5_3_eco_route,ECO_INPUT=5_3_eco_shift_fast.odb ECO_OUTPUT=5_3_eco_route.odb \
	    ECO_TOUCHED="$(foreach session,$(ECO_SESSIONS),5_3_eco_$(session)_touched.txt)" $(OPENROAD) flow/eco_route.tcl)
	$(call run,5_3_eco2_extract,ECO_INPUT=5_3_eco_route.odb ECO_SPEF=5_3_eco2_input $(OPENROAD) flow/eco_extract.tcl)
	input=5_3_eco_route.odb; for session in $(ECO_SESSIONS); do \
	    ECO_MODE=$${session%_*} ECO_CORNER=$${session#*_} ECO_INPUT=$$input ECO_SPEF=5_3_eco2_input \
	    ECO_OUTPUT=5_3_eco2_$$session.odb $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/5_3_eco2_$$session.log 2>&1 \
	    || exit 1; cat $(BUILD)/reports/5_3_eco2_$$session.txt; input=5_3_eco2_$$session.odb; done
	if grep -q '^cells .' $(foreach session,$(ECO_SESSIONS),$(BUILD)/5_3_eco2_$(session)_touched.txt); then \
	    ECO_INPUT=5_3_eco2_shift_fast.odb ECO_OUTPUT=5_3_eco2_route.odb \
	    ECO_TOUCHED="$(foreach session,$(ECO_SESSIONS),5_3_eco2_$(session)_touched.txt)" \
	    $(OPENROAD) flow/eco_route.tcl > $(BUILD)/logs/5_3_eco2_route.log 2>&1 || exit 1; \
	    else cp $(BUILD)/5_3_eco_route.odb $(BUILD)/5_3_eco2_route.odb; fi
	$(call run,5_4_drv_extract,ECO_INPUT=5_3_eco2_route.odb ECO_SPEF=5_4_drv_input $(OPENROAD) flow/eco_extract.tcl)
	input=5_3_eco2_route.odb; for session in $(DRV_SESSIONS); do \
	    ECO_MODE=$${session%_*} ECO_CORNER=$${session#*_} ECO_INPUT=$$input ECO_SPEF=5_4_drv_input \
	    ECO_STAGE=5_4_drv_$$session ECO_OUTPUT=5_4_drv_$$session.odb $(OPENROAD) flow/eco_check.tcl \
	    > $(BUILD)/logs/5_4_drv_$$session.log 2>&1 || exit 1; input=5_4_drv_$$session.odb; done
	if grep -q '^cells .' $(foreach session,$(DRV_SESSIONS),$(BUILD)/5_4_drv_$(session)_touched.txt); then \
	    ECO_INPUT=5_4_drv_shift_typ.odb ECO_OUTPUT=5_4_drv_route.odb \
	    ECO_TOUCHED="$(foreach session,$(DRV_SESSIONS),5_4_drv_$(session)_touched.txt)" \
	    $(OPENROAD) flow/eco_route.tcl > $(BUILD)/logs/5_4_drv_route.log 2>&1 || exit 1; \
	    else cp $(BUILD)/5_3_eco2_route.odb $(BUILD)/5_4_drv_route.odb; fi

# nets that the extraction finds split and gate pins that still break an antenna rule are routed
# again, with a diode beside each such gate, then every pin's limits are checked once more
$(BUILD)/5_3_eco.odb: $(BUILD)/stamps/mend.md5
	@rm -f $@
	input=5_4_drv_route.odb; for round in $(MEND_ROUNDS); do \
	    ECO_INPUT=$$input ECO_SPEF=5_5_mend_$${round}_input $(OPENROAD) flow/eco_extract.tcl \
	    > $(BUILD)/logs/5_5_mend_$${round}_extract.log 2>&1 || exit 1; \
	    python3 flow/split_nets.py $(BUILD)/5_5_mend_$${round}_input_typ.spef --list $(BUILD)/5_5_mend_$${round}_split.txt \
	    > $(BUILD)/logs/5_5_mend_$${round}_split.log; test $$? -le 1 || exit 1; \
	    ECO_INPUT=$$input ECO_OUTPUT=5_5_mend_$$round.odb MEND_SPLIT=$(BUILD)/5_5_mend_$${round}_split.txt MEND_ROUND=$$round \
	    $(OPENROAD) flow/route_mend.tcl > $(BUILD)/logs/5_5_mend_$$round.log 2>&1 || exit 1; \
	    cat $(BUILD)/reports/5_5_mend_$$round.txt; input=5_5_mend_$$round.odb; done; \
	    cp $(BUILD)/$$input $(BUILD)/5_5_mend.odb
	$(call run,5_5_check_extract,ECO_INPUT=5_5_mend.odb ECO_SPEF=5_5_check $(OPENROAD) flow/eco_extract.tcl)
	python3 flow/split_nets.py $(BUILD)/5_5_check_typ.spef | tee $(BUILD)/logs/5_5_check_split.log
	for session in $(DRV_SESSIONS); do \
	    ECO_MODE=$${session%_*} ECO_CORNER=$${session#*_} ECO_INPUT=5_5_mend.odb ECO_SPEF=5_5_check \
	    ECO_STAGE=5_5_check_$$session $(OPENROAD) flow/eco_check.tcl > $(BUILD)/logs/5_5_check_$$session.log 2>&1 \
	    || { tail -25 $(BUILD)/logs/5_5_check_$$session.log; exit 1; }; done
	! ECO_MODE=func ECO_CORNER=slow ECO_INPUT=5_5_mend.odb ECO_SPEF=5_5_check ECO_STAGE=5_5_check_broken ECO_BREAK=1 \
	    $(OPENROAD) flow/eco_check.tcl > $(BUILD)/logs/5_5_check_broken.log 2>&1
	grep -q 'pins over their slew, capacitance or fanout limit' $(BUILD)/logs/5_5_check_broken.log
	cp $(BUILD)/5_5_mend.odb $@

$(BUILD)/6_final.def: $(BUILD)/6_final.odb
	@test -f $@

$(BUILD)/6_final.odb: $(BUILD)/stamps/final.md5
	$(call run,6_final,$(OPENROAD) flow/finish.tcl)
	klayout -zz -r flow/routed_image.py -rd layout=$(BUILD)/6_final.def -rd lefs=$(LAYOUT_LEFS) \
	    -rd image=$(BUILD)/reports/6_final.png -rd size=1600

# the kit's seal ring and filler scripts want to be told the kit and their own folder; gds.py fills
# the front end and Metal1 to Metal5, the kit's filler the top metals
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
$(BUILD)/6_final.gds: $(BUILD)/stamps/gds.md5
	$(call run,6_gds,PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r flow/gds.py \
	    -rd design=$(BUILD)/6_final.def -rd lefs=$(LAYOUT_LEFS) -rd cells=$(LAYOUT_GDS) \
	    -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd output=$(BUILD)/6_final_unfilled.gds)
	$(call run,6_fill,PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	    -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ -rd no_metal -rd output_file=$(BUILD)/6_final.gds \
	    $(BUILD)/6_final_unfilled.gds)

# the timing views, one session a corner, and the shift constraints; the slow session, last, writes
# the rest
$(BUILD)/views/quelea_chip.lef: $(BUILD)/stamps/views.md5
	@mkdir -p $(BUILD)/views
	$(call run,7_views_fast,VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call run,7_views_typ,VIEW_CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call run,7_views_shift,VIEW_CORNER=slow VIEW_MODE=shift $(OPENROAD) flow/views.tcl)
	$(call run,7_views_slow,VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	openroad -python -no_splash -no_init -exit flow/spare_list.py $(BUILD)/6_final.odb $(BUILD)/views/quelea_chip_spares.txt
	klayout -zz -r flow/spare_image.py -rd layout=$(BUILD)/6_final.def -rd lefs=$(LAYOUT_LEFS) \
	    -rd spares=$(BUILD)/views/quelea_chip_spares.txt -rd image=$(BUILD)/reports/6_final_spares.png -rd size=1600
	cp $(BUILD)/6_final.gds $(BUILD)/views/quelea_chip.gds

# bus plan and board sheet figures, one session a corner; the placed database, which has no wires,
# must fail
.PHONY: bus-report
bus-report: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	! BUS_REPORT_DB=$(BUILD)/3_place.odb $(OPENROAD) tests/bus_report.tcl > $(BUILD)/logs/bus_report_bad.log 2>&1
	for corner in slow fast; do \
	    BUS_REPORT_CORNER=$$corner BUS_REPORT_OUT=$(BUILD)/reports/bus_report_$$corner.txt \
	    $(OPENROAD) tests/bus_report.tcl > $(BUILD)/logs/bus_report_$$corner.log 2>&1 || exit 1; done

.PHONY: pad-list tm2-check

# the pad and bonding list of the integration guide against the final database, then a copy of
# the guide whose leads 27 and 28 hold each other's pads
pad-list: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/pad_list
	openroad -python -no_splash -no_init tests/pad_list.py $(BUILD)/6_final.odb
	sed -E '/^27 /{N;s/^(27 +south +[0-9]+ +)([^\n]*)\n(28 +south +[0-9]+ +)([^\n]*)$$/\1\4\n\3\2/}' \
	    doc/integration.rst > $(BUILD)/pad_list/integration_swapped.rst
	! openroad -python -no_splash -no_init tests/pad_list.py $(BUILD)/6_final.odb \
	    --guide $(BUILD)/pad_list/integration_swapped.rst > $(BUILD)/logs/pad_list_swapped.log
	grep -q '^PAD LIST FAIL: lead 27: port' $(BUILD)/logs/pad_list_swapped.log

# TM2.bR over all TopMetal2 of the final GDS, then a copy with one strap moved to 3 um from its
# neighbour
tm2-check: $(BUILD)/6_final.gds
	@mkdir -p $(BUILD)/logs
	klayout -b -r tests/tm2_spacing.py -rd gds=$(BUILD)/6_final.gds
	! klayout -b -r tests/tm2_spacing.py -rd gds=$(BUILD)/6_final.gds \
	    -rd broken=$(BUILD)/tm2_check/6_final_strap_moved.gds > $(BUILD)/logs/tm2_spacing_strap_moved.log
	grep -q '^TM2 SPACING FAIL: [0-9]* TM2.bR markers' $(BUILD)/logs/tm2_spacing_strap_moved.log

# ungated registers that hold their value under the sign-off workload, from a finished make signoff
# or another one named by HOLD_SIGNOFF and HOLD_NETLIST, then a copy of its activity file with one
# figure that cannot be read
HOLD_SIGNOFF ?= $(BUILD)/signoff
HOLD_NETLIST ?= $(BUILD)/6_final.v

.PHONY: hold-activity
hold-activity:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs $(BUILD)/hold_activity/activity $(BUILD)/hold_activity/power
	python3 tests/hold_activity.py $(HOLD_SIGNOFF) $(HOLD_NETLIST) --design $(DESIGN) \
	    --output $(BUILD)/reports/hold_activity.tsv
	sed '1s/{[^}]*}$$/{fast 0.5}/' $(HOLD_SIGNOFF)/activity/activity.tcl > $(BUILD)/hold_activity/activity/activity.tcl
	cp $(HOLD_SIGNOFF)/power/instances.tsv $(BUILD)/hold_activity/power/
	! python3 tests/hold_activity.py $(BUILD)/hold_activity $(HOLD_NETLIST) > $(BUILD)/logs/hold_activity_bad.log
	grep -q '^HOLD ACTIVITY FAIL: .*: unparsed figures' $(BUILD)/logs/hold_activity_bad.log

clean-flow:
	rm -rf $(BUILD)

# the whole sign-off on the final database, then the project's own checks that it does not make.
# Every check runs whatever the others give, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-sim xcheck clock-check floorplan-final current-density pad-list tm2-check netlist-bench \
    tie-check spare-check transition-check power-groups
.PHONY: signoff floorplan-final current-density
signoff: $(BUILD)/6_final.gds $(BUILD)/views/quelea_chip.lef
	@mkdir -p $(BUILD)/logs
	failed=""; \
	signoff run signoff/quelea.toml -j $(THREADS) -D synth=$(BUILD)/synth.v -D final=$(BUILD)/6_final.odb \
	    -D gds=$(BUILD)/6_final.gds --out $(BUILD)/signoff $(SIGNOFF_FLAGS) || failed="signoff"; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check GATE_NETLIST=$(BUILD)/6_final.v || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: the signoff command and every own check passed"

floorplan-final: $(BUILD)/6_final.odb
	openroad -python -no_splash -no_init tests/check_floorplan.py $(BUILD)/6_final.odb

# loads and reach of the tie cells on the final database, or on TIE_DB. The check must also fail
# on three copies that it breaks itself: a tie cell moved away, one overloaded and an open pin
TIE_DB ?= $(BUILD)/6_final.odb
.PHONY: tie-check
tie-check: $(TIE_DB)
	openroad -python -no_splash -no_init -exit tests/check_ties.py $(TIE_DB) --self-test

# spare groups on the final database, or on SPARE_DB: mix, placement, reach, ties, loads and dont_touch.
# The check must also fail on two copies that it breaks itself: a group removed and a spare output
# wired to a logic input
SPARE_DB ?= $(BUILD)/6_final.odb
.PHONY: spare-check
spare-check: $(SPARE_DB)
	openroad -python -no_splash -no_init -exit tests/check_spares.py $(SPARE_DB) --self-test \
	    --report $(BUILD)/reports/spare_check.txt

# every pin of both modes within the data transition limit, and within its slew, capacitance and
# fanout limits, on the final database with its extracted parasitics at each corner, the
# board-facing pads and ports aside. The check must also fail with a limit that no net meets
.PHONY: transition-check
transition-check: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs
	failed=0; for mode in func shift; do for corner in slow typ fast; do \
	    ECO_MODE=$$mode ECO_CORNER=$$corner ECO_INPUT=6_final.odb ECO_SPEF=6_final ECO_STAGE=7_transition_$${mode}_$$corner \
	    $(OPENROAD) flow/eco_check.tcl > $(BUILD)/logs/7_transition_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(BUILD)/logs/7_transition_$${mode}_$$corner.log; failed=1; }; \
	    grep -h 'corner: no pin over' $(BUILD)/logs/7_transition_$${mode}_$$corner.log || true; done; done; \
	test $$failed = 0
	! ECO_MODE=func ECO_CORNER=slow ECO_INPUT=6_final.odb ECO_SPEF=6_final ECO_STAGE=7_transition_broken ECO_BREAK=1 \
	    $(OPENROAD) flow/eco_check.tcl > $(BUILD)/logs/7_transition_broken.log 2>&1
	grep -q 'pins over their slew, capacitance or fanout limit' $(BUILD)/logs/7_transition_broken.log

# the final database and GDS of another whole run of the same commit, BASE_BUILD, against this
# build's: sign-off's frozen check in a configuration and folder of its own, with the other run's
# DEF as its start, then the two GDS files shape by shape
BASE_BUILD ?=
.PHONY: base-compare
base-compare: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	@test -n "$(BASE_BUILD)" || { echo "base-compare: name the other run's build folder as BASE_BUILD"; exit 1; }
	@mkdir -p $(BUILD)/logs
	cmp $(BASE_BUILD)/6_final.odb $(BUILD)/6_final.odb && echo "base-compare: the final databases are equal byte for byte" \
	    || echo "base-compare: the final databases differ byte for byte"
	signoff run signoff/base.toml -j $(THREADS) --only frozen -D base=$(BASE_BUILD)/6_final.def \
	    -D synth=$(BUILD)/synth.v -D final=$(BUILD)/6_final.odb -D gds=$(BUILD)/6_final.gds --out $(BUILD)/signoff-base
	strmcmp $(BASE_BUILD)/6_final.gds $(BUILD)/6_final.gds > $(BUILD)/logs/base_compare_gds.log 2>&1 \
	    || { head -20 $(BUILD)/logs/base_compare_gds.log; echo "base-compare: the GDS files differ"; exit 1; }
	@echo "base-compare: the GDS files hold the same cells, instances and shapes"

current-density: $(BUILD)/6_final.odb
	test -f $(BUILD)/signoff/ir/VDD.current.csv && test -f $(BUILD)/signoff/ir/VSS.current.csv
	openroad -python -no_splash -no_init -exit tests/current_density.py $(BUILD)/6_final.odb \
	    $(BUILD)/signoff/ir/VDD.current.csv $(BUILD)/signoff/ir/VSS.current.csv --self-test $(BUILD)/current_density
