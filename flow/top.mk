# Top flow

top_previous_goal := $(.DEFAULT_GOAL)
top_makefile := $(lastword $(MAKEFILE_LIST))
include $(dir $(top_makefile))common/flow.mk

TOP_BUILD ?= build/top
TOP_THREADS ?= 8
TOP_RTL_DEFAULT := rtl/agc_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_RTL ?= $(shell tclsh $(FLOW_COMMON)/rtl_files.tcl columnar_agc $(TOP_RTL_DEFAULT))

# Lane views and layout, from the lane's build
TOP_LANE_VIEWS ?= build/lane/views
TOP_LANE_GDS ?= build/lane/final.gds
export TOP_LANE_LEF ?= $(abspath $(TOP_LANE_VIEWS)/agc_lane.lef)
export TOP_LANE_LIB_SLOW ?= $(abspath $(TOP_LANE_VIEWS)/agc_lane_slow.lib)
export TOP_LANE_LIB_FAST ?= $(abspath $(TOP_LANE_VIEWS)/agc_lane_fast.lib)

top_DESIGN := columnar_agc
top_BUILD = $(TOP_BUILD)
top_RTL = $(TOP_RTL)
top_THREADS = $(TOP_THREADS)
top_CONFIG := flow/top/config.mk
top_SETTINGS := flow/top/settings.tcl
top_SDC := constraints/columnar_agc.func.sdc
top_DONT_USE := $(FLOW_DONT_USE)

# Stages in flow order
# TOP_ECO_ROUNDS takes fill from an earlier ECO round, or from the routed
# database at 0, where a run stops short of the three rounds.
TOP_ECO_ROUNDS ?= 3
top_ECO_STAGES := $(wordlist 1,$(TOP_ECO_ROUNDS),eco eco2 eco3)
top_STAGES := floorplan pins pdn tapcell gates scan place pick stitch repair detail cts fanout scanclk groute route $(top_ECO_STAGES) fill final
top_NOTE_fill := $(if $(filter-out 3,$(TOP_ECO_ROUNDS)),after $(TOP_ECO_ROUNDS) ECO rounds)
top_CLOCKED_STAGES := fanout scanclk groute route eco eco2 eco3 fill final
top_SCRIPT_floorplan := flow/top/floorplan.tcl
top_SCRIPT_pins := flow/top/pins.tcl
top_SCRIPT_pdn := flow/top/pdn.tcl
top_SCRIPT_tapcell := $(FLOW_COMMON)/tapcell.tcl
top_SCRIPT_gates := flow/top/gates.tcl
top_SCRIPT_scan := flow/top/scan_swap.tcl
top_SCRIPT_place := flow/top/place.tcl
top_SCRIPT_pick := flow/top/pick.tcl
top_SCRIPT_stitch := flow/top/scan_stitch.tcl
top_SCRIPT_repair := flow/top/repair.tcl
top_SCRIPT_detail := $(FLOW_COMMON)/detail_place.tcl
top_SCRIPT_cts := flow/top/cts.tcl
top_SCRIPT_fanout := flow/top/fanout.tcl
top_SCRIPT_scanclk := flow/top/scan_clock.tcl
top_SCRIPT_groute := flow/top/global_route.tcl
top_SCRIPT_route := flow/top/detail_route.tcl
top_SCRIPT_eco := flow/top/eco.tcl
top_SCRIPT_eco2 := flow/top/eco.tcl
top_SCRIPT_eco3 := flow/top/eco.tcl
top_SCRIPT_fill := $(FLOW_COMMON)/fill.tcl
top_SCRIPT_final := $(FLOW_COMMON)/final.tcl
top_EXTRA_cts := flow/top/query.tcl flow/top/tree.tcl
top_EXTRA_scanclk := flow/top/query.tcl flow/top/tree.tcl flow/top/settings/cts.tcl
top_EXTRA_repair := flow/top/query.tcl flow/top/strobe.tcl
top_EXTRA_eco := flow/top/tree.tcl flow/top/query.tcl flow/top/strobe.tcl flow/top/route_mend.tcl flow/top/settings/groute.tcl flow/top/settings/route.tcl constraints/columnar_agc.shift.sdc
top_EXTRA_eco2 := $(top_EXTRA_eco) flow/top/settings/eco.tcl
top_EXTRA_eco3 := $(top_EXTRA_eco2) flow/top/settings/eco2.tcl

$(eval $(call flow_level,top))

# Shared queries and the lane views
$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pins.odb $(TOP_BUILD)/gates.odb: flow/top/query.tcl
$(TOP_BUILD)/synth.odb: $(TOP_LANE_VIEWS)/agc_lane.lef $(TOP_LANE_VIEWS)/agc_lane_slow.lib

top_check = FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS=$(top_SETTINGS) FLOW_SDC=$(top_SDC) DESIGN_NAME=$(top_DESIGN) \
  INPUT_DB=$(1) OUTPUT_DB=none REPORT_DIR=$(TOP_BUILD)/reports CLOCK_TREE_BUILT=$(2) CLOCK_PLAN=flow/clock_plan.csv \
  SPEF_FILE=$(3) $(OPENROAD) -exit -no_init -threads $(TOP_THREADS)

# Clock plan against the placed design
.PHONY: top-check-plan
top-check-plan: $(TOP_BUILD)/detail.odb flow/clock_plan.csv flow/top/clock_plan.tcl flow/top/check_clock_plan.tcl flow/top/settings/cts.tcl
	set -o pipefail; $(call top_check,$<,0) flow/top/check_clock_plan.tcl | tee $(TOP_BUILD)/logs/check_plan.log

# Floorplan, pin sides and layers of the placed top
# The top's settings refer to the kit's folder, so the kit settings come
# first.
.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_BUILD)/detail.odb
	FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$(FLOW_COMMON)/asap7.tcl $(top_SETTINGS)" INPUT_DB=$< \
	  $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) scripts/check_floorplan.tcl

# Routed arrivals against the clock plan
.PHONY: top-check-plan-routed
top-check-plan-routed: $(TOP_BUILD)/final.odb flow/clock_plan.csv flow/top/clock_plan.tcl flow/top/check_clock_plan.tcl flow/top/settings/cts.tcl
	set -o pipefail; CLOCK_PLAN_TABLE=$(TOP_BUILD)/reports/clock_plan.rst $(call top_check,$<,1,$(TOP_BUILD)/final.spef) flow/top/check_clock_plan.tcl | tee $(TOP_BUILD)/logs/check_plan_routed.log

# Slack, the strobe to gate paths and cell mix of the placed design
.PHONY: top-report
top-report: $(TOP_BUILD)/detail.odb flow/top/report.tcl
	set -o pipefail; $(call top_check,$<,0) flow/top/report.tcl | tee $(TOP_BUILD)/logs/report.log

# Picture of the routed or placed top
TOP_IMAGE_STAGE ?= final
.PHONY: top-image
top-image: $(TOP_BUILD)/top.png
$(TOP_BUILD)/top.png: $(TOP_BUILD)/$(TOP_IMAGE_STAGE).odb flow/top/image.tcl
	INPUT_DB=$< IMAGE=$@ SHOW_ROUTES=$(if $(filter final,$(TOP_IMAGE_STAGE)),1,0) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) flow/top/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1

# Layout stream with the lanes' layout
# The kit's SRAMs have views but no layout, so they stay empty cells.
$(TOP_BUILD)/final.gds: $(TOP_LANE_GDS)
$(TOP_BUILD)/stamps/gds.sha1: | $(TOP_LANE_GDS)
$(eval $(call flow_stream,top,$(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/lef/fakeram7_256x256.lef $(TOP_LANE_LEF),$(abspath $(TOP_LANE_GDS)),fakeram.*))

.PHONY: top
top: top-gds top-report top-check-plan top-check-plan-routed top-check-floorplan top-image

ifeq ($(firstword $(MAKEFILE_LIST)),$(top_makefile))
.DEFAULT_GOAL := top
else
.DEFAULT_GOAL := $(top_previous_goal)
endif
