# tsu implementation flow

DESIGN := tsu
BUILD := build/$(DESIGN)
FLOW := flow/$(DESIGN)
THREADS ?= 4
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export TSU_THREADS := $(THREADS)
export TSU_RTL := $(RTL)

.PHONY: synth floorplan place check-floorplan check-floorplan-bad ci clean
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

$(BUILD)/synth.v: $(RTL) design.json $(FLOW)/setup.tcl $(FLOW)/synth.tcl
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -c $(FLOW)/synth.tcl
	grep -A1 "Chip area" $(BUILD)/synth_stat.txt

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(FLOW)/setup.tcl $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl $(FLOW)/scan.tcl
	openroad -exit -no_init -no_splash -log $(BUILD)/floorplan.log $(FLOW)/floorplan.tcl

$(BUILD)/place.odb: $(BUILD)/floorplan.odb $(FLOW)/setup.tcl $(FLOW)/place.tcl $(FLOW)/scan.tcl constraints/tsu_func.sdc
	openroad -exit -no_init -no_splash -log $(BUILD)/place.log $(FLOW)/place.tcl

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place.odb
	openroad -exit -no_init -no_splash -log $(BUILD)/check_floorplan.log $(FLOW)/check_floorplan.tcl

# The same check must reject a small floorplan with a bare row, a turned macro, a cell in a keep-out and a misplaced pin
check-floorplan-bad:
	mkdir -p $(BUILD)
	if CHECK_DESIGN=tests/cases/floorplan_bad.def openroad -exit -no_init -no_splash $(FLOW)/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed tests/cases/floorplan_bad.def"; exit 1; fi
	for fault in "holds cells but no tap" "stands in R90" "in the keep-out of ram" "not on the west edge" "on M3"; do \
	    grep -q "FAIL.*$$fault" $(BUILD)/check_floorplan_bad.log || { echo "check-floorplan-bad: no fault \"$$fault\""; exit 1; }; done
	@echo "check-floorplan-bad: the check rejects tests/cases/floorplan_bad.def as it should"

ci:
	THREADS=$(THREADS) scripts/ci.sh

clean:
	rm -f $(BUILD)/synth.v $(BUILD)/floorplan.odb $(BUILD)/place.odb $(BUILD)/place.failed.odb $(BUILD)/*.log

# Project checks of the targets that sign-off does not measure
# Each runs on the final design by default; a variable points it at another netlist or database.
CHECKS ?= build/checks
SCAN_DESIGN ?= $(BUILD)/final.v
XCHECK_NETLIST ?= $(BUILD)/final.v
CHAIN_NETLIST ?= $(BUILD)/final.v
SLVT_DESIGN ?= $(BUILD)/final.odb
UTILIZATION_DESIGN ?= $(BUILD)/place.odb
POWER_DESIGN ?= $(BUILD)/final.odb

.PHONY: checks scan-check scan-check-bad xcheck xcheck-netlist xcheck-bad powerup-check powerup-bad assert-check assert-check-bad slvt-check utilization-check chain-check power-check clock-report

checks: scan-check xcheck xcheck-netlist powerup-check assert-check slvt-check utilization-check chain-check power-check clock-report

scan-check:
	scripts/scan_check.sh $(SCAN_DESIGN) $(CHECKS)/scan

# The same simulation must fail on a copy whose chain 3 is cut in the middle, and on no other chain
scan-check-bad:
	mkdir -p $(CHECKS)
	if scripts/scan_check.sh $(SCAN_DESIGN) $(CHECKS)/scan_bad 3 > $(CHECKS)/scan_bad.log 2>&1; then \
	    echo "scan-check-bad: the check passed a netlist with a cut chain"; exit 1; fi
	grep -q '^SCAN FAIL 1 of 8 chains' $(CHECKS)/scan_bad.log
	grep -Eq '^chain 3: [0-9]+ flops, [0-9]+ bits checked, [1-9][0-9]* wrong' $(CHECKS)/scan_bad.log
	@echo "scan-check-bad: the shift simulation finds the cut in chain 3 as it should"

xcheck:
	scripts/xcheck.sh $(CHECKS)/xcheck_rtl rtl

xcheck-netlist:
	scripts/xcheck.sh $(CHECKS)/xcheck_netlist $(XCHECK_NETLIST)

# The RTL with the reset of the intake skid buffer and uop_ready removed must leave uop_ready unknown
xcheck-bad:
	mkdir -p $(CHECKS)
	if scripts/xcheck.sh $(CHECKS)/xcheck_bad rtl tests/faults/intake_skid_no_reset.patch > $(CHECKS)/xcheck_bad.log 2>&1; then \
	    echo "xcheck-bad: the check passed the RTL without the skid buffer reset"; exit 1; fi
	grep -q '^XCHECK FAIL after reset .* uop_ready=' $(CHECKS)/xcheck_bad.log
	@echo "xcheck-bad: the four-state check finds the missing reset as it should"

powerup-check:
	scripts/powerup.sh $(CHECKS)/powerup

# The RTL whose root gates open only when their enable flops take the reset must leave l1_store_valid high in the
# third cycle of reset, when the store gate was closed over a valid row at power-up
powerup-bad:
	mkdir -p $(CHECKS)
	if scripts/powerup.sh $(CHECKS)/powerup_bad tests/faults/root_gate_reset_late.patch > $(CHECKS)/powerup_bad.log 2>&1; then \
	    echo "powerup-bad: the check passed the RTL whose root gates open late in reset"; exit 1; fi
	grep -q '^POWERUP FAIL store 6 l1_store_valid$$' $(CHECKS)/powerup_bad.log
	@echo "powerup-bad: the power-up check finds the store row left on the port in reset as it should"

assert-check:
	scripts/assert_check.sh $(CHECKS)/assert

# The RTL whose result registers load in every cycle must fire the result_held assertion
assert-check-bad:
	mkdir -p $(CHECKS)
	if scripts/assert_check.sh $(CHECKS)/assert_bad tests/faults/result_load_always.patch > $(CHECKS)/assert_bad.log 2>&1; then \
	    echo "assert-check-bad: the bench passed RTL that loads the result registers in every cycle"; exit 1; fi
	grep -q 'result_held' $(CHECKS)/assert_bad.log
	@echo "assert-check-bad: the assertion run finds the result registers loading without a valid result as it should"

slvt-check:
	mkdir -p $(CHECKS)
	CHECK_DESIGN=$(SLVT_DESIGN) openroad -exit -no_init -no_splash scripts/slvt_share.tcl > $(CHECKS)/slvt.log 2>&1; \
	    status=$$?; grep -e '^slvt-check' -e 'ERROR' $(CHECKS)/slvt.log; \
	    [ $$status -eq 0 ] && grep -q '^slvt-check: PASS' $(CHECKS)/slvt.log

utilization-check:
	mkdir -p $(CHECKS)
	CHECK_DESIGN=$(UTILIZATION_DESIGN) CHECK_NETLIST=$(BUILD)/synth.v \
	    openroad -exit -no_init -no_splash scripts/utilization.tcl > $(CHECKS)/utilization.log 2>&1; \
	    status=$$?; grep -e '^utilization-check' -e 'ERROR' $(CHECKS)/utilization.log; \
	    [ $$status -eq 0 ] && grep -q '^utilization-check: PASS' $(CHECKS)/utilization.log

chain-check:
	scripts/cell_models.sh $(CHECKS)/cells > /dev/null
	scripts/chain_balance.py $(CHAIN_NETLIST) $(CHECKS)/cells

power-check:
	scripts/power_check.sh $(POWER_DESIGN) $(CHECKS)/power

# Hold buffers by endpoint class and clock branches, clock insertion by tree level, clock-net wire delay against
# its estimate, and port-register clock arrivals by clock net, on a routed database
REPORT_DESIGN ?= $(BUILD)/final.odb
REPORT_SPEF ?= $(BUILD)/final.spef
.PHONY: hold-report clock-levels clock-wires port-clock-nets correlation

hold-report:
	mkdir -p $(CHECKS)
	for corner in fast slow; do \
	    CHECK_DESIGN=$(REPORT_DESIGN) CHECK_SPEF=$(REPORT_SPEF) CHECK_CORNER=$$corner \
	    openroad -exit -no_init -no_splash scripts/hold_report.tcl > $(CHECKS)/hold_$$corner.log 2>&1 || exit 1; done

clock-levels:
	mkdir -p $(CHECKS)
	CHECK_DESIGN=$(REPORT_DESIGN) CHECK_SPEF=$(REPORT_SPEF) CHECK_CORNER=slow \
	    openroad -exit -no_init -no_splash scripts/clock_levels.tcl > $(CHECKS)/clock_levels.log 2>&1

clock-wires:
	mkdir -p $(CHECKS)
	CHECK_DESIGN=$(REPORT_DESIGN) CHECK_SPEF=$(REPORT_SPEF) CHECK_CORNER=fast \
	    openroad -exit -no_init -no_splash scripts/clock_wires.tcl > $(CHECKS)/clock_wires.log 2>&1

port-clock-nets:
	mkdir -p $(CHECKS)
	CHECK_DESIGN=$(REPORT_DESIGN) CHECK_SPEF=$(REPORT_SPEF) CHECK_CORNER=slow \
	    openroad -exit -no_init -no_splash scripts/port_clock_nets.tcl > $(CHECKS)/port_clock_nets.log 2>&1

correlation:
	mkdir -p $(CHECKS)
	CHECK_DESIGN=$(REPORT_DESIGN) CHECK_SPEF=$(REPORT_SPEF) \
	    openroad -exit -no_init -no_splash scripts/correlation.tcl > $(CHECKS)/correlation.log 2>&1

# Insertion delay and skew on the final database, one corner a session
clock-report:
	mkdir -p $(CHECKS)
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner openroad -exit -no_init -no_splash scripts/clock_report.tcl > $(CHECKS)/clock_$$corner.log 2>&1 || exit 1; \
	    grep -q "^clock: clk $$corner late port registers .* mean" $(CHECKS)/clock_$$corner.log || { echo "clock-report: no figures at $$corner"; exit 1; }; \
	    grep -q "^clock: clk $$corner .* reference .* ps$$" $(CHECKS)/clock_$$corner.log || { echo "clock-report: no reference register at $$corner"; exit 1; }; \
	    grep '^clock:' $(CHECKS)/clock_$$corner.log; done

# Back end: clock tree, routing, final database, GDS and hand-off views
# Each stage runs on six threads pinned to the cores in BACKEND_CPUS, and routing on ten in ROUTE_CPUS.
# Fourteen routing threads took the route stage's detailed route from 3,573 s to 3,101 s on one machine;
# routing stays on ten, the count of the signed-off passes, until a whole run on fourteen has closed. The
# same redraw read 15,918 markers at 30% of its first iteration on 4 threads and on 14, while two placements
# of the same netlist on the same threads differed in one cell, so runs repeat closely, not always exactly.
# Pictures need Qt's offscreen platform.

BACKEND_CPUS ?= 9-14
BACKEND_THREADS ?= 6
BACKEND_RUN = TSU_THREADS=$(BACKEND_THREADS) QT_QPA_PLATFORM=offscreen taskset -c $(BACKEND_CPUS) openroad -exit -no_init -no_splash
ROUTE_CPUS ?= 5-14
ROUTE_THREADS ?= 10
ROUTE_RUN = TSU_THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen taskset -c $(ROUTE_CPUS) openroad -exit -no_init -no_splash
export PYTHON_EXE ?= python3
VIEWS := $(BUILD)/views

.PHONY: cts route post-route final gds views picture

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
post-route: $(BUILD)/post_route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_typical.lib $(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_pin_order.tsv
picture: runs/$(DESIGN)_layout.png

$(BUILD)/cts.odb: $(BUILD)/place.odb $(FLOW)/session.tcl $(FLOW)/clock.tcl $(FLOW)/report_clock.tcl constraints/tsu_func.sdc
	$(BACKEND_RUN) -log $(BUILD)/cts.log $(FLOW)/clock.tcl

# Global routing writes grt.odb on the way, and detailed routing starts only where it left no overflow
$(BUILD)/route.odb: $(BUILD)/cts.odb $(FLOW)/session.tcl $(FLOW)/route.tcl $(FLOW)/congestion_picture.py
	$(ROUTE_RUN) -log $(BUILD)/route.log $(FLOW)/route.tcl

# Repair with extracted parasitics, and routing again inside the kept guides, in two rounds, then two rounds
# of a patch of the few nets left over the slew limits or short of hold, routed the same way, the second of
# which also moves slow register clock pins to a nearer leaf net, and the last misses by Vt swap alone
$(BUILD)/post_route_1.odb: $(BUILD)/route.odb $(FLOW)/session.tcl $(FLOW)/post_route.tcl $(FLOW)/clock_leaves.tcl \
    $(FLOW)/report_clock.tcl
	TSU_REPAIR_ROUND=1 $(ROUTE_RUN) -log $(BUILD)/post_route_1.log $(FLOW)/post_route.tcl

$(BUILD)/post_route_2.odb: $(BUILD)/post_route_1.odb
	TSU_REPAIR_ROUND=2 $(ROUTE_RUN) -log $(BUILD)/post_route_2.log $(FLOW)/post_route.tcl

$(BUILD)/post_route_patch_1.odb: $(BUILD)/post_route_2.odb $(FLOW)/post_route_shift.tcl $(FLOW)/post_route_patch.tcl \
    $(FLOW)/clock_pins.tcl $(FLOW)/clock_leaves.tcl
	TSU_PATCH_ROUND=1 $(BACKEND_RUN) -log $(BUILD)/post_route_shift_1.log $(FLOW)/post_route_shift.tcl
	TSU_PATCH_ROUND=1 $(ROUTE_RUN) -log $(BUILD)/post_route_patch_1.log $(FLOW)/post_route_patch.tcl

$(BUILD)/post_route_patch_2.odb: $(BUILD)/post_route_patch_1.odb
	TSU_PATCH_ROUND=2 $(BACKEND_RUN) -log $(BUILD)/post_route_shift_2.log $(FLOW)/post_route_shift.tcl
	TSU_PATCH_ROUND=2 $(ROUTE_RUN) -log $(BUILD)/post_route_patch_2.log $(FLOW)/post_route_patch.tcl

# A patch round that stopped with markers goes on from its markers database at the second attempt
resume-patch-%:
	TSU_PATCH_ROUND=$* $(ROUTE_RUN) -log $(BUILD)/post_route_patch_$*_resume.log $(FLOW)/resume_patch.tcl

$(BUILD)/post_route.odb: $(BUILD)/post_route_patch_2.odb $(FLOW)/post_route_vt.tcl
	$(BACKEND_RUN) -log $(BUILD)/post_route_vt.log $(FLOW)/post_route_vt.tcl

$(BUILD)/final.odb: $(BUILD)/post_route.odb $(FLOW)/session.tcl $(FLOW)/final.tcl $(FLOW)/report_clock.tcl
	$(BACKEND_RUN) -log $(BUILD)/final.log $(FLOW)/final.tcl

$(BUILD)/final.gds: $(BUILD)/final.odb $(FLOW)/gds.py
	$(PYTHON_EXE) $(FLOW)/gds.py > $(BUILD)/gds.log

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(FLOW)/session.tcl $(FLOW)/timing_model.tcl
	TSU_CORNER=$* $(BACKEND_RUN) -log $(BUILD)/views_$*.log $(FLOW)/timing_model.tcl

$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(BUILD)/final.odb
	cp $< $@

$(VIEWS)/$(DESIGN)_pin_order.tsv: $(BUILD)/final.odb scripts/pin_order.tcl
	CHECK_DESIGN=$< PIN_ORDER=$@ openroad -exit -no_init -no_splash scripts/pin_order.tcl

runs/$(DESIGN)_layout.png: $(BUILD)/final.odb $(FLOW)/picture.py
	$(PYTHON_EXE) $(FLOW)/picture.py $@

# 800 MHz revision: timing ECO rounds on the routed base, then fill, GDS and views from the last round
ECO := build/$(DESIGN)_800
ECO_VIEWS := $(ECO)/views
ECO_RUN = TSU_CLK_PERIOD=1250 TSU_BUILD_DIR=$(ECO)
ECO_ROUNDS ?= 1

.PHONY: eco eco-gds eco-views eco-limits eco-limits-bad
eco: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds
eco-views: $(ECO_VIEWS)/$(DESIGN)_slow.lib $(ECO_VIEWS)/$(DESIGN)_typical.lib $(ECO_VIEWS)/$(DESIGN)_fast.lib $(ECO_VIEWS)/$(DESIGN)_func.sdc $(ECO_VIEWS)/$(DESIGN)_shift.sdc $(ECO_VIEWS)/$(DESIGN)_pin_order.tsv

$(ECO)/round1.odb: $(BUILD)/final.odb $(FLOW)/session.tcl $(FLOW)/eco.tcl
	mkdir -p $(ECO)
	TSU_ECO_ROUND=1 $(ROUTE_RUN) -log $(ECO)/round1.log $(FLOW)/eco.tcl

$(ECO)/round2.odb: $(ECO)/round1.odb
	TSU_ECO_ROUND=2 $(ROUTE_RUN) -log $(ECO)/round2.log $(FLOW)/eco.tcl

$(ECO)/final.odb: $(ECO)/round$(ECO_ROUNDS).odb $(FLOW)/final.tcl
	$(ECO_RUN) TSU_FINAL_SOURCE=$< $(BACKEND_RUN) -log $(ECO)/final.log $(FLOW)/final.tcl

$(ECO)/final.gds: $(ECO)/final.odb $(FLOW)/gds.py
	$(ECO_RUN) $(PYTHON_EXE) $(FLOW)/gds.py > $(ECO)/gds.log

$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO)/final.odb $(FLOW)/session.tcl $(FLOW)/timing_model.tcl
	$(ECO_RUN) TSU_CORNER=$* $(BACKEND_RUN) -log $(ECO)/views_$*.log $(FLOW)/timing_model.tcl

# Cells changed and moved against the base, frozen cells and SLVT share
eco-limits:
	mkdir -p $(CHECKS)
	ECO_BASE=$(BUILD)/final.odb ECO_REVISION=$(ECO)/final.odb \
	    openroad -exit -no_init -no_splash scripts/eco_limits.tcl > $(CHECKS)/eco_limits.log 2>&1; \
	    status=$$?; grep -e '^eco-limits' -e 'ERROR' $(CHECKS)/eco_limits.log; \
	    [ $$status -eq 0 ] && grep -q '^eco-limits: PASS' $(CHECKS)/eco_limits.log

# The same check must reject the base with a macro moved, a flop resized and 4% of the cells swapped to SLVT
eco-limits-bad:
	mkdir -p $(CHECKS)
	ECO_BASE=$(BUILD)/final.odb ECO_REVISION=$(CHECKS)/eco_bad.odb \
	    openroad -exit -no_init -no_splash tests/faults/eco_bad_revision.tcl > $(CHECKS)/eco_bad.log 2>&1
	if ECO_BASE=$(BUILD)/final.odb ECO_REVISION=$(CHECKS)/eco_bad.odb \
	    openroad -exit -no_init -no_splash scripts/eco_limits.tcl > $(CHECKS)/eco_limits_bad.log 2>&1; then \
	    echo "eco-limits-bad: the check passed a revision over its limits"; exit 1; fi
	for fault in "frozen cell banks.*macro.macro changed" "frozen cell .* changed (SDFHx1" "FAIL"; do \
	    grep -q "eco-limits: $$fault" $(CHECKS)/eco_limits_bad.log || { echo "eco-limits-bad: no fault \"$$fault\""; exit 1; }; done
	grep -Eq 'resized, swapped or added \([4-9]\.' $(CHECKS)/eco_limits_bad.log
	@echo "eco-limits-bad: the check rejects the moved macro, the resized flop and the swapped cells as it should"

# The revision's functional constraints carry its period, since the views are read without the variable
$(ECO_VIEWS)/$(DESIGN)_func.sdc: constraints/$(DESIGN)_func.sdc $(ECO)/final.odb
	sed 's/^set clk_period 1290$$/set clk_period 1250/' $< > $@
	grep -q '^set clk_period 1250$$' $@

$(ECO_VIEWS)/$(DESIGN)_shift.sdc: constraints/$(DESIGN)_shift.sdc $(ECO)/final.odb
	cp $< $@

$(ECO_VIEWS)/$(DESIGN)_pin_order.tsv: $(ECO)/final.odb scripts/pin_order.tcl
	CHECK_DESIGN=$< PIN_ORDER=$@ openroad -exit -no_init -no_splash scripts/pin_order.tcl

# Sign-off: both revisions rebuilt to GDS with their views, the sign-off command in full, the own checks,
# and each revision's hand-off folder
.PHONY: signoff handoff

# The base's sign-off runs while its views and the revision are built, and the revision's beside it. The two
# sign-offs need about 58 GB together (two Python processes of about 12 GB and a dozen STA sessions of about
# 3 GB), and on 47 GB without swap the kernel killed one, so with less than 64 GB of memory and swap the
# revision's waits for the base's. RELEASE=1 runs the sign-off command with its release bars, under which
# nothing may stand open.
RELEASE ?= 0
signoff:
	$(MAKE) gds
	export SIGNOFF_RELEASE=$(RELEASE); \
	scripts/signoff.sh tsu > build/signoff_tsu.out 2>&1 & base_pid=$$!; \
	    $(MAKE) views picture eco-gds eco-views; built=$$?; \
	    memory=$$(awk '/^(MemTotal|SwapTotal):/ {sum += $$2} END {print int(sum / 1048576)}' /proc/meminfo); \
	    if [ $$memory -lt 64 ]; then wait $$base_pid; base=$$?; base_pid=; fi; \
	    scripts/signoff.sh tsu_800 > build/signoff_tsu_800.out 2>&1; eco=$$?; \
	    if [ -n "$$base_pid" ]; then wait $$base_pid; base=$$?; fi; \
	    tail -n 4 build/signoff_tsu.out build/signoff_tsu_800.out; \
	    $(MAKE) handoff && [ $$built -eq 0 ] && [ $$base -eq 0 ] && [ $$eco -eq 0 ]

# Views, netlist, parasitics, IR drop and power of the last sign-off run, pin order and run records
handoff:
	scripts/handoff.sh tsu $(BUILD) build/handoff/tsu
	scripts/handoff.sh tsu_800 $(ECO) build/handoff/tsu_800
