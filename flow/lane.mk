# Lane partition flow

lane_previous_goal := $(.DEFAULT_GOAL)
lane_makefile := $(lastword $(MAKEFILE_LIST))
include $(dir $(lane_makefile))common/flow.mk

LANE_BUILD ?= build/lane
LANE_THREADS ?= 6
LANE_RTL_DEFAULT := rtl/agc_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_RTL ?= $(shell tclsh $(FLOW_COMMON)/rtl_files.tcl agc_lane $(LANE_RTL_DEFAULT))

lane_DESIGN := agc_lane
lane_BUILD = $(LANE_BUILD)
lane_RTL = $(LANE_RTL)
lane_THREADS = $(LANE_THREADS)
lane_CONFIG := flow/lane/config.mk
lane_SETTINGS := flow/lane/settings.tcl
lane_SDC := constraints/agc_lane.func.sdc
lane_DONT_USE := $(FLOW_DONT_USE)

# Stages in flow order
lane_STAGES := floorplan pins pdn tapcell place repair detail cts
lane_CLOCKED_STAGES :=
lane_SCRIPT_floorplan := $(FLOW_COMMON)/floorplan.tcl
lane_SCRIPT_pins := flow/lane/pins.tcl
lane_SCRIPT_pdn := flow/lane/pdn.tcl
lane_SCRIPT_tapcell := $(FLOW_COMMON)/tapcell.tcl
lane_SCRIPT_place := $(FLOW_COMMON)/global_place.tcl
lane_SCRIPT_repair := $(FLOW_COMMON)/repair.tcl
lane_SCRIPT_detail := $(FLOW_COMMON)/detail_place.tcl
lane_SCRIPT_cts := $(FLOW_COMMON)/cts.tcl

$(eval $(call flow_level,lane))

# Floorplan targets of the placed lane
.PHONY: lane-check-floorplan
lane-check-floorplan: $(LANE_BUILD)/detail.odb
	FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$(lane_SETTINGS) flow/lane/settings/floorplan.tcl" INPUT_DB=$< \
	  $(OPENROAD) -exit -no_init -threads $(LANE_THREADS) scripts/check_floorplan.tcl

# Picture of the placed lane
.PHONY: lane-image
lane-image: $(LANE_BUILD)/lane.png
$(LANE_BUILD)/lane.png: $(LANE_BUILD)/detail.odb $(FLOW_COMMON)/image.tcl
	INPUT_DB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(LANE_THREADS) $(FLOW_COMMON)/image.tcl > $(LANE_BUILD)/logs/image.log 2>&1

.PHONY: lane
lane: lane-cts lane-check-floorplan lane-image

ifeq ($(firstword $(MAKEFILE_LIST)),$(lane_makefile))
.DEFAULT_GOAL := lane
else
.DEFAULT_GOAL := $(lane_previous_goal)
endif
