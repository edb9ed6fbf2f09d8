FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/stockerau_avg/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/stockerau_avg/$(FLOW_VARIANT)

# DONT_USE_CELLS goes on the command line because the platform overwrites it.
# DFFHQx4 has no scan twin.
# Routing and placement results depend on the thread count: the layout in
# the README was built with 8 threads a stage and 14 in detailed routing
# and in both ECO passes, which run alone (10 and 8 up to release build 5).
NUM_CORES ?= 8
ROUTE_CORES ?= 14
ORFS_COMMON = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
ORFS = $(ORFS_COMMON) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: synth floorplan place cts global-route route finish layout flow-ci

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb PLACED_IMAGE=$(CURDIR)/runs/layout_placed.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/scripts/place_image.tcl

cts:
	$(ORFS) cts

# global routing alone, to judge congestion and timing before detailed routing
global-route:
	$(ORFS) grt

route:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

# fill, the final report and the GDS, then a picture of the routed design
finish:
	$(ORFS) finish
	PLACED_ODB=$(FLOW_RESULTS)/6_final.odb PLACED_IMAGE=$(CURDIR)/runs/layout_routed.png IMAGE_RESOLUTION=0.25 \
	  IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/scripts/place_image.tcl

# Committed sources take their commits' times first, so that a build folder
# kept from an earlier session resumes at the first stage not yet built.
layout:
	scripts/commit_dates.sh
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts route finish eco

# The last misses, repaired on the routed database with the parasitics
# extracted from it, then the final report and the GDS again. The first
# pass also splits clock nets over the slew limit, which moves the clock of
# the loads that it splits off, so the second pass repairs hold again; it
# also removes hold buffers that the routed layout doesn't need and moves
# clock buffers off the dead-end rails of the SRAM channels. The third pass
# repairs hold once more on the second pass's routed parasitics alone,
# since the second pass repairs on estimates of the nets that its own clock
# split changes (release build 7: 13 endpoints short at FF). The fourth
# gives each register clock pin still over the slew threshold a leaf buffer
# of its own, since the copies of the first two passes hang on the upper
# nets that feed them (release build 8: one spare flop on such a net at
# 96.8 ps at TT), and repairs hold again. The trim at the end changes
# threshold voltages only (setup and slew at SS, the hold target at FF),
# so the fourth pass's wires stay and only the GDS is new. Every pass
# routes on 14 threads (ECO_ROUTE_CORES), since nothing else runs beside
# it. Each pass is a file target, so a run that was stopped resumes after
# the last pass that finished.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/stockerau_avg/$(ECO_VARIANT)
ECO_FIRST_RESULTS = $(FLOW_WORK)/results/asap7/stockerau_avg/eco_pass1
ECO_SECOND_RESULTS = $(FLOW_WORK)/results/asap7/stockerau_avg/eco_pass2
ECO_THIRD_RESULTS = $(FLOW_WORK)/results/asap7/stockerau_avg/eco_pass3
ECO_FOURTH_RESULTS = $(FLOW_WORK)/results/asap7/stockerau_avg/eco_pass4
ECO_SCRIPT ?= eco_repair.tcl
ECO_ROUTE_CORES ?= 14

.PHONY: eco eco-pass eco-trim
eco: $(ECO_RESULTS)/6_final.gds
	PLACED_ODB=$(ECO_RESULTS)/6_final.odb PLACED_IMAGE=$(CURDIR)/runs/layout_routed.png IMAGE_RESOLUTION=0.25 \
	  IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/scripts/place_image.tcl

$(ECO_FIRST_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb flow/scripts/eco_repair.tcl flow/scripts/eco_route.tcl
	$(MAKE) --no-print-directory eco-pass ECO_PASS=eco_pass1 ECO_FROM=$(FLOW_RESULTS)

$(ECO_SECOND_RESULTS)/6_final.odb: $(ECO_FIRST_RESULTS)/6_final.odb flow/scripts/eco_relieve.tcl
	$(MAKE) --no-print-directory eco-pass ECO_PASS=eco_pass2 ECO_FROM=$(ECO_FIRST_RESULTS) \
	  ECO_SCRIPT=eco_relieve.tcl ECO_ROUTE_CORES=14

$(ECO_THIRD_RESULTS)/6_final.odb: $(ECO_SECOND_RESULTS)/6_final.odb flow/scripts/eco_hold.tcl
	$(MAKE) --no-print-directory eco-pass ECO_PASS=eco_pass3 ECO_FROM=$(ECO_SECOND_RESULTS) \
	  ECO_SCRIPT=eco_hold.tcl ECO_ROUTE_CORES=14

$(ECO_FOURTH_RESULTS)/6_final.odb: $(ECO_THIRD_RESULTS)/6_final.odb flow/scripts/eco_clock_pins.tcl
	$(MAKE) --no-print-directory eco-pass ECO_PASS=eco_pass4 ECO_FROM=$(ECO_THIRD_RESULTS) \
	  ECO_SCRIPT=eco_clock_pins.tcl ECO_ROUTE_CORES=14

$(ECO_RESULTS)/6_final.gds: $(ECO_FOURTH_RESULTS)/6_final.odb flow/scripts/eco_trim.tcl
	$(MAKE) --no-print-directory eco-trim

eco-pass:
	mkdir -p $(FLOW_WORK)/results/asap7/stockerau_avg/$(ECO_PASS)
	$(ORFS_COMMON) FLOW_VARIANT=$(ECO_PASS) ECO_SOURCE=$(ECO_FROM) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_repair run
	$(ORFS_COMMON) FLOW_VARIANT=$(ECO_PASS) NUM_CORES=$(ECO_ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_eco_route run
	$(ORFS_COMMON) FLOW_VARIANT=$(ECO_PASS) do-6_report

eco-trim:
	mkdir -p $(ECO_RESULTS)
	$(ORFS_COMMON) FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE=$(ECO_FOURTH_RESULTS) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_trim.tcl RUN_LOG_NAME_STEM=6_eco_trim run
	$(ORFS_COMMON) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# the project's clock report on the final database and its parasitics
# (CLOCK_REPORT_SOURCE: another variant's results, stepping B's for one)
CLOCK_REPORT_SOURCE ?= $(ECO_RESULTS)
.PHONY: clock-report
clock-report:
	$(ORFS_COMMON) FLOW_VARIANT=$(ECO_VARIANT) CLOCK_REPORT_SOURCE=$(CLOCK_REPORT_SOURCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/final_clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report run

# through global placement, then unconstrained endpoints, illegal macros and
# unconnected supplies in each mode, and any constraint that matches nothing
flow-ci:
	$(ORFS) floorplan
	$(ORFS) 3_3_place_gp
	for mode in func shift; do \
	  $(ORFS) CHECK_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_check.tcl \
	    RUN_LOG_NAME_STEM=ci_check_$$mode run || exit 1; \
	  if grep -E "STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(FLOW_LOGS)/ci_check_$$mode.log; then \
	    echo "flow-ci: $$mode constraints name objects that do not exist"; exit 1; \
	  fi; \
	done

include flow/dft.mk
include flow/ir.mk
include flow/views.mk
include flow/stepb_rtl.mk
include flow/stepb.mk

# sign-off, each partial run in a folder of its own
SIGNOFF_CONFIG = signoff/stockerau_avg.toml
SIGNOFF_OUT = $(CURDIR)/build/signoff

.PHONY: bench function early four-state ci signoff own-checks

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j 6

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j 6

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# no control output unknown after both resets, in Icarus
four-state:
	scripts/four_state_sim.sh

# The proofs behind the mutants that no port shows. Some tasks must fail
# (a mutant applied, or a reset shorter than its minimum), and sby fails on
# any result other than the expected one, including a time-out.
FORMAL_WORK = $(CURDIR)/build/formal
FORMAL_JOBS ?= 3
FORMAL_PROOFS = formal-turnaround formal-input formal-register-window formal-sram-gate formal-register-gate formal-averager-isolation

.PHONY: formal $(FORMAL_PROOFS) turnaround

formal: $(FORMAL_PROOFS)

# sby runs with its own job count and not as a client of make's jobserver:
# under make -j 3 beside the function checks and the flow, an engine of
# turnaround.sby waited for a job slot until its 20-minute time-out (CI at
# fcbe97e: task gate20, 5 s of process time).
$(FORMAL_PROOFS): formal-%:
	mkdir -p $(FORMAL_WORK)
	cd formal && MAKEFLAGS= sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_WORK)/$(subst -,_,$*) $(subst -,_,$*).sby

# the bench on the RTL with the turnaround monitor bound in
turnaround:
	scripts/turnaround_sim.sh

# the share of cycles in which each SRAM is clocked in the workload's power
# window, on the RTL
.PHONY: sram-activity
sram-activity:
	scripts/sram_activity.sh

# power by unit and group from a sign-off run's per-instance report
POWER_RUN ?= $(SIGNOFF_OUT)/full
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN)

# the test command: function checks and proofs beside the flow, then the
# placed checks
ci:
	$(MAKE) --no-print-directory --output-sync=target -j 3 function flow-ci formal
	$(MAKE) --no-print-directory early check-floorplan-placed four-state turnaround
	@echo "ci: 7 passed, 0 failed"

# The whole sign-off: the base from a clean build, the command and the
# project's own checks, with stepping B's patched RTL, synthesis and change
# 1's logic checks beside them; then stepping B, its own sign-off, the XOR
# and the spare count. Both sign-offs are recorded. Every check runs even
# after a failure, and the target fails if any of them failed.
OWN_CHECKS = check-floorplan scan-shift-sim four-state ir-shares spare-map formal turnaround

.PHONY: signoff-base
signoff-base:
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/full -j $(NUM_CORES)

signoff: layout
	status=0; \
	$(MAKE) --no-print-directory --output-sync=target -k -j 3 signoff-base own-checks stepb-logic || status=1; \
	$(MAKE) --no-print-directory stepb-final STEPB_RECORD=--record || status=1; \
	exit $$status

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)
