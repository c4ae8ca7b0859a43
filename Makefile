# Columnar-AGC build

SHELL := /bin/bash
export TMPDIR := /tmp

# Take the lane's views from its clock tree in CI, which stops short of routing
ifneq ($(filter ci ci-top,$(MAKECMDGOALS)),)
LANE_VIEW_STAGE ?= cts
endif

include flow/lane.mk
include flow/top.mk
include flow/handoff.mk
include scripts/checks.mk

.DEFAULT_GOAL := help

SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: help
help:
	@echo "make ci        checks run on every landing (README)"
	@echo "make lane      lane partition to GDS and views"
	@echo "make top       top level to GDS, with its floorplan and clock plan checks"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make signoff   full rebuild of every level and sign-off"

# Test cases from the reference model
.PHONY: cases
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# Function checks of the top: bench, coverage and mutants on RTL
.PHONY: ci-function
ci-function:
	$(SIGNOFF) run signoff/columnar_agc.toml --only lock,design,bench,coverage,mutants -j 4

# Lane through placement, its floorplan targets and early sign-off
.PHONY: ci-lane
ci-lane: lane-detail lane-check-floorplan
	$(SIGNOFF) run signoff/agc_lane.toml --early $(LANE_BUILD)/detail.odb

# Top constraints on its synthesized netlist
.PHONY: ci-top
ci-top: top-synth lane-views
	$(SIGNOFF) run signoff/columnar_agc.toml --early $(TOP_BUILD)/synth.v

# Flow scripts: each step's procedures defined before the step calls them
.PHONY: ci-scripts
ci-scripts:
	$(PYTHON) scripts/check_proc_order.py flow/top/eco.tcl flow/top/tree.tcl flow/top/query.tcl flow/top/strobe.tcl flow/top/route_mend.tcl

.PHONY: ci
ci: ci-scripts ci-function ci-lane ci-top

# Every level from its sources, sign-off of each and the project's own checks
# Every step runs, so that one miss does not hide another.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory lane || status=1; \
	$(MAKE) --no-print-directory top || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) run signoff/agc_lane.toml -j 4 || status=1; \
	$(SIGNOFF) run signoff/columnar_agc.toml -j 4 || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status
