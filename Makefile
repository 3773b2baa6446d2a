PYTHON ?= python3
STAGE := $(PYTHON) flow/stage.py
# Placement and routing repeat exactly only at a fixed thread count.
export FLOW_THREADS ?= 8

.PHONY: grade synth check-derates floorplan scan pdn ir-floorplan place cts cts-repair grt route eco final views \
	views-spef views-lef views-netlist views-sdc views-liberty layout-picture \
	check-clocks check-clocks-cts report-timing check-cells test-checks scan-shift scan-shift-broken four-state-gate \
	four-state-gate-unreset eco-check-broken report-detours signoff-full signoff \
	test-model sram-models four-state signoff-function signoff-early check-floorplan test-eco-rounds ci

# PHYSICAL FLOW
grade:
	$(STAGE) grade

synth: grade
	$(STAGE) synth

check-derates: synth
	$(STAGE) check_derates

floorplan: synth
	$(STAGE) floorplan

scan: floorplan
	$(STAGE) scan

pdn: scan
	$(STAGE) pdn

ir-floorplan: pdn
	$(STAGE) ir_floorplan

place: pdn check-derates
	$(STAGE) place

cts: place
	$(STAGE) cts

cts-repair: cts
	$(STAGE) cts_repair

grt: cts-repair
	$(STAGE) grt

# Detailed routing is the longest stage and runs on more threads, pinned like the rest.
DRT_THREADS ?= 12

route: grt
	FLOW_THREADS=$(DRT_THREADS) $(STAGE) drt

# Transition, setup and hold repair on the routed database at SS_eol and FF_eol, with the clock
# tree fixed; only the changed nets are routed again. A round that leaves only such misses is
# followed by another on its own database, up to three (flow/eco_rounds.py, rounds in
# build/flow/eco/roundN). With ECO_TRIAL=1 the first round stops before detailed routing and
# writes build/flow/eco/round1/trial.odb and eco.rpt; the stage then fails, since it has no
# routed database.
eco: route
	FLOW_THREADS=$(DRT_THREADS) $(STAGE) eco

# FINAL_FROM=drt streams the routing stage's database instead of the ECO's (see flow/stage.py).
FINAL_FROM ?= eco
export FINAL_FROM
FINAL_AFTER_drt := route
FINAL_AFTER_eco := eco
ifeq ($(FINAL_AFTER_$(FINAL_FROM)),)
$(error FINAL_FROM=$(FINAL_FROM) names no stage with a database to stream)
endif
final: $(FINAL_AFTER_$(FINAL_FROM))
	$(STAGE) final

# HAND-OFF VIEWS
views-spef: final
	$(STAGE) views/spef_SS
	$(STAGE) views/spef_TT
	$(STAGE) views/spef_FF

views-lef: final
	$(STAGE) views/lef

views-netlist: final
	$(STAGE) views/netlist

views-sdc: views-spef
	$(STAGE) views/sdc

views-liberty: views-spef
	$(STAGE) views/liberty_SS_eol

.PHONY: views-sdc-changed views-liberty-perturbed

# The SDC views' check on a copy whose input stream budget moved from 450 to 440 ps.
views-sdc-changed: views-sdc
	mkdir -p build/checks/sdc_changed
	$(PYTHON) tests/cases/sdc_view_changed/change_budget.py build/flow/views/sdc build/checks/sdc_changed
	! STAGE_DIR=build/checks/sdc_changed SDC_VIEW_DIR=build/checks/sdc_changed VIEW=sdc_check SIGNOFF_CORNER=SS_eol \
	  $(OPENROAD_RUN) flow/views.tcl > build/checks/sdc_changed/log 2>&1
	grep -q "FLW-0307" build/checks/sdc_changed/log

# The Liberty view's check against the block on a copy with the stream port arcs 5% longer.
views-liberty-perturbed: views-liberty
	mkdir -p build/checks/liberty_perturbed
	$(PYTHON) tests/cases/liberty_perturbed/perturb.py build/flow/views/liberty_SS_eol/dme_SS_eol.lib \
	  build/checks/liberty_perturbed/dme_SS_eol.lib
	! STAGE_DIR=build/checks/liberty_perturbed LIBERTY_MODEL=build/checks/liberty_perturbed/dme_SS_eol.lib \
	  VIEW=liberty_check SIGNOFF_CORNER=SS_eol $(OPENROAD_RUN) flow/views.tcl > build/checks/liberty_perturbed/log 2>&1
	grep -q "FLW-0313" build/checks/liberty_perturbed/log

views: final views-lef views-liberty views-netlist views-spef views-sdc

# The routed layout for the README (runs/layout.png is committed from run signoff-register-bound).
layout-picture: final
	FLOW_THREADS=2 klayout -zz -r flow/render_layout.py -rd gds=build/flow/final/dme.gds -rd png=build/flow/final/layout.png

# OWN SIGN-OFF CHECKS
# These cover what the sign-off command does not measure. Each fails on a miss or on an
# input that it cannot read.
CHECK_DB ?= build/flow/final/dme.odb
CHECK_SPEF ?= build/flow/views/spef_CORNER/dme_CORNER.spef
OPENROAD_RUN := openroad -no_init -no_splash -exit

check-clocks: views-spef
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_OUT=build/checks/clocks $(OPENROAD_RUN) flow/check_clocks.tcl

# The same check on the clock tree stage's database, on placement estimates and without the
# layers, hours before routing.
check-clocks-cts: cts-repair
	CHECK_DB=build/flow/cts_repair/dme.odb CHECK_SPEF= CHECK_WIRES=0 CHECK_OUT=build/checks/clocks_cts \
	  $(OPENROAD_RUN) flow/check_clocks.tcl

report-timing: views-spef
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_OUT=build/checks/timing $(OPENROAD_RUN) flow/report_timing.tcl

.PHONY: report-clock-wires report-clock-wires-grt report-clock-wires-cases

# Clock wire by layer for trunk, mixed and leaf nets, from the routed wires or else the guides.
report-clock-wires: final
	CHECK_DB=$(CHECK_DB) CHECK_OUT=build/checks/clock_wires $(OPENROAD_RUN) flow/report_clock_wires.tcl

# The same report on the global routing stage's guides, hours before detailed routing.
report-clock-wires-grt: grt
	CHECK_DB=build/flow/grt/dme.odb CHECK_OUT=build/checks/clock_wires_grt $(OPENROAD_RUN) flow/report_clock_wires.tcl

# The same report on small trees of the kit's cells: the good one passes with one net read from
# its guides, and a trunk on M3 and M4, a mixed net and a net with neither wire nor guides fail.
CLOCK_WIRE_CASES := build/checks/clock_wire_cases
CLOCK_WIRE_RUN = CHECK_DB=$(CLOCK_WIRE_CASES)/$(1).odb CHECK_SDC=tests/cases/clock_wire_layers/tree.sdc \
	CHECK_OUT=$(CLOCK_WIRE_CASES)/$(1) $(OPENROAD_RUN) flow/report_clock_wires.tcl > $(CLOCK_WIRE_CASES)/$(1).log 2>&1

report-clock-wires-cases: grade
	mkdir -p $(CLOCK_WIRE_CASES)
	for case in good trunk_low mixed unread; do \
	  STAGE_DIR=$(CLOCK_WIRE_CASES) CLOCK_WIRE_CASE=$$case $(OPENROAD_RUN) tests/cases/clock_wire_layers/build_tree.tcl \
	    > $(CLOCK_WIRE_CASES)/build_$$case.log 2>&1 || exit 1; \
	done
	$(call CLOCK_WIRE_RUN,good)
	grep -q "^core_clk leaf   guide .* clk_right$$" $(CLOCK_WIRE_CASES)/good/clock_wires_by_net.rpt
	! $(call CLOCK_WIRE_RUN,trunk_low)
	grep -q "^FAIL layers: core_clk trunk net clk_trunk has .* below M5 beyond pin access (M3 " $(CLOCK_WIRE_CASES)/trunk_low.log
	! $(call CLOCK_WIRE_RUN,mixed)
	grep -q "^FAIL tree: core_clk net clk_left drives both clock pins and clock cells (mixed)$$" $(CLOCK_WIRE_CASES)/mixed.log
	! $(call CLOCK_WIRE_RUN,unread)
	grep -q "^FAIL read: core_clk net clk_gated has neither routed wire nor guides$$" $(CLOCK_WIRE_CASES)/unread.log

# Routed length against half-perimeter of every signal net over 10 um (detours).
report-detours: final
	CHECK_DB=$(CHECK_DB) CHECK_OUT=build/checks/detours $(OPENROAD_RUN) flow/report_detours.tcl

check-cells: final
	CHECK_DB=$(CHECK_DB) CHECK_OUT=build/checks/cells $(OPENROAD_RUN) flow/check_cells.tcl

test-checks: cts-repair
	CHECK_TEST_DB=build/flow/cts_repair/dme.odb $(PYTHON) -m pytest -q tests/test_checks.py

scan-shift: final
	$(PYTHON) flow/scan_shift.py $(CHECK_DB) --out build/checks/scan_shift

scan-shift-broken: scan-shift
	mkdir -p build/checks/scan_broken
	$(PYTHON) tests/cases/scan_broken/break_chain.py build/checks/scan_shift/dme.v build/checks/scan_broken/dme.v
	! $(PYTHON) flow/scan_shift.py --netlist build/checks/scan_broken/dme.v --out build/checks/scan_broken > build/checks/scan_broken/log
	grep -q "^BENCH FAIL scan chain 3:" build/checks/scan_broken/log

four-state-gate: final
	$(PYTHON) flow/four_state_gate.py $(CHECK_DB) --out build/checks/four_state

four-state-gate-unreset: four-state-gate
	mkdir -p build/checks/four_state_unreset
	$(PYTHON) tests/cases/four_state_unreset/drop_reset.py build/checks/four_state/dme.v build/checks/four_state_unreset/dme.v
	! $(PYTHON) flow/four_state_gate.py --netlist build/checks/four_state_unreset/dme.v --out build/checks/four_state_unreset > build/checks/four_state_unreset/log
	grep -q "reg_ack x" build/checks/four_state_unreset/log

# The ECO stage's limits, on a copy of its database spoiled by tests/cases/eco_limits: a setup path
# on heavy wires, a register clocked late, a net without wires, a clock-tree cell on its threshold
# twin and a router marker stop the check at SS_eol; at FF_eol the late clock and the missing
# marker report stop it. An unknown kind of check stops it before anything is read.
ECO_BROKEN := build/checks/eco_broken
eco-check-broken: eco
	rm -rf $(ECO_BROKEN)
	mkdir -p $(ECO_BROKEN)
	! STAGE_DIR=$(ECO_BROKEN) SIGNOFF_CORNER=SS_eol ECO_CHECK=during $(OPENROAD_RUN) flow/eco_check.tcl \
	  > $(ECO_BROKEN)/kind.log 2>&1
	grep -q "FLW-0260" $(ECO_BROKEN)/kind.log
	cp build/flow/eco/clock_tree.txt $(ECO_BROKEN)/
	STAGE_DIR=$(ECO_BROKEN) ECO_GOOD=build/flow/eco $(OPENROAD_RUN) tests/cases/eco_limits/degrade.tcl
	$(PYTHON) tests/cases/eco_limits/heavy_nets.py build/flow/eco/dme.spef $(ECO_BROKEN)/heavy_nets.txt \
	  $(ECO_BROKEN)/dme.spef
	cp tests/cases/eco_limits/marker.rpt $(ECO_BROKEN)/drc.rpt
	! STAGE_DIR=$(ECO_BROKEN) SIGNOFF_CORNER=SS_eol ECO_CHECK=after $(OPENROAD_RUN) flow/eco_check.tcl \
	  > $(ECO_BROKEN)/SS_eol.log 2>&1
	for id in 262 264 265 266 268 269 267; do grep -q "FLW-0$$id" $(ECO_BROKEN)/SS_eol.log || exit 1; done
	rm $(ECO_BROKEN)/drc.rpt
	! STAGE_DIR=$(ECO_BROKEN) SIGNOFF_CORNER=FF_eol ECO_CHECK=after $(OPENROAD_RUN) flow/eco_check.tcl \
	  > $(ECO_BROKEN)/FF_eol.log 2>&1
	for id in 263 266 267; do grep -q "FLW-0$$id" $(ECO_BROKEN)/FF_eol.log || exit 1; done

# The derate check on two bad inputs, each a run-time copy of the constraints and the grade
# constants: a grade constant that gives the aged SRAM late derate as the fresh one (1.10 at
# SS_eol), and a corner SDC that drops the SRAM derates. Each must stop the check (FLW-0050) on
# exactly the derates that it spoils: 2 and 24 rows.
DERATES_BAD := build/checks/derates_bad
DERATES_BAD_RUN = STAGE_DIR=$(DERATES_BAD)/$(1)/run DERATE_CONSTRAINTS=$(DERATES_BAD)/$(1)/constraints \
	$(OPENROAD_RUN) flow/check_derates.tcl > $(DERATES_BAD)/$(1)/log 2>&1
.PHONY: check-derates-bad
check-derates-bad: synth
	rm -rf $(DERATES_BAD)
	for case in constant sdc; do \
	  mkdir -p $(DERATES_BAD)/$$case/build/flow/grade $(DERATES_BAD)/$$case/run || exit 1; \
	  cp -r constraints $(DERATES_BAD)/$$case/ || exit 1; \
	  cp build/flow/grade/grade.tcl $(DERATES_BAD)/$$case/build/flow/grade/ || exit 1; \
	done
	sed -i '/^dict set grade_derate SS_eol /s/sram_late 1.15}/sram_late 1.1}/' \
	  $(DERATES_BAD)/constant/build/flow/grade/grade.tcl
	grep -q "^dict set grade_derate SS_eol .*sram_late 1.1}$$" $(DERATES_BAD)/constant/build/flow/grade/grade.tcl
	sed -i '/dict get $$derate sram_/d' $(DERATES_BAD)/sdc/constraints/corner.sdc
	! grep -q sram_ $(DERATES_BAD)/sdc/constraints/corner.sdc
	! $(call DERATES_BAD_RUN,constant)
	grep -q "FLW-0050" $(DERATES_BAD)/constant/log
	test "$$(grep -c ' FAIL$$' $(DERATES_BAD)/constant/run/derates.failed.rpt)" = 2
	test "$$(grep -c '^[a-z_]* *SS_eol *sram_late *1.1000 *1.1500 FAIL$$' $(DERATES_BAD)/constant/run/derates.failed.rpt)" = 2
	! $(call DERATES_BAD_RUN,sdc)
	grep -q "FLW-0050" $(DERATES_BAD)/sdc/log
	test "$$(grep -c ' FAIL$$' $(DERATES_BAD)/sdc/run/derates.failed.rpt)" = 24
	test "$$(grep -c ' sram_[a-z]* .* FAIL$$' $(DERATES_BAD)/sdc/run/derates.failed.rpt)" = 24

# Every own check, and each one's bad inputs: test-checks gives the clock check, the timing
# report and the cell check theirs.
OWN_CHECKS := check-derates check-derates-bad check-clocks check-clocks-cts test-checks report-timing check-cells \
	report-detours scan-shift scan-shift-broken \
	four-state-gate four-state-gate-unreset eco-check-broken report-clock-wires report-clock-wires-grt \
	report-clock-wires-cases \
	views-sdc-changed views-liberty-perturbed

# FULL SIGN-OFF
# Rebuilds everything from the checkout to GDS and the views, runs the sign-off command in
# full and then the project's own checks. make -k runs every check even after a miss.
signoff-full: final views
	signoff run signoff/dme.toml -j $(SIGNOFF_JOBS) --out build/signoff/full

signoff: signoff-full $(OWN_CHECKS)

# RELEASE RECORD
# Reads the run of 'signoff run signoff/dme.toml --release --out build/signoff/release' and the
# stage times in build/flow, and builds nothing.
.PHONY: release-record
release-record:
	$(PYTHON) flow/release_record.py --signoff build/signoff/release --output runs/release.rst

# PROJECT TESTS
SIGNOFF_JOBS ?= 8
ICG_MODEL := build/four_state/icg.v
STDCELL_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

sram-models:
	mkdir -p build/sram_models
	iverilog -g2012 -o build/sram_models/sim tests/test_sram_models.sv tb/macros/*.v
	vvp -n build/sram_models/sim

# The four-state bench needs the clock-gate cell; the kit ships only its RVT model, so the
# LVT name is given to a run-time copy of it.
$(ICG_MODEL): $(STDCELL_SEQ)
	mkdir -p $(dir $@)
	{ awk '/^primitive altos_latch \(/{p=1} p{print} /^endprimitive/{if(p)exit}' $<; \
	  awk '/^module ICGx1_ASAP7_75t_R /{p=1} p{print} /^endmodule/{if(p)exit}' $<; } \
	  | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > $@

four-state: $(ICG_MODEL)
	iverilog -g2012 -o build/four_state/sim -s four_state_tb rtl/dme_pkg.sv \
	  $$(ls rtl/*.sv | grep -v dme_pkg.sv) tb/macros/*.v $(ICG_MODEL) tb/four_state_tb.sv
	vvp -n build/four_state/sim | tee build/four_state/log
	grep -qx "BENCH PASS" build/four_state/log
	! grep -q "BENCH FAIL" build/four_state/log

signoff-function:
	signoff run signoff/dme.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

signoff-early: place
	signoff run signoff/dme.toml --early build/flow/place/dme.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

check-floorplan: place
	openroad -python -no_splash -exit flow/check_floorplan.py build/flow/place/dme.odb
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py

# The ECO stage's decision between rounds, on written verdicts (tests/cases/eco_rounds).
test-eco-rounds:
	$(PYTHON) -m pytest -q tests/test_eco_rounds.py

# The ECO stage's keep-out strips for router markers against the outline, on an empty block of
# the L; the unparsed marker line must stop it (FLW-0274).
test-outline-keepout:
	mkdir -p build
	CASE=against openroad -no_init -no_splash -exit tests/cases/outline_keepout/run.tcl
	CASE=pin openroad -no_init -no_splash -exit tests/cases/outline_keepout/run.tcl
	! CASE=bad openroad -no_init -no_splash -exit tests/cases/outline_keepout/run.tcl > build/outline_keepout_bad.log 2>&1
	grep -q "FLW-0274" build/outline_keepout_bad.log

ci: test-eco-rounds test-outline-keepout test-model sram-models four-state signoff-function place signoff-early check-floorplan
