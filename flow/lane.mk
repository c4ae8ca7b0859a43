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
lane_STAGES := floorplan scan pins pdn tapcell place stitch repair detail cts groute route check fill final
lane_CLOCKED_STAGES := groute route check fill final
lane_SCRIPT_floorplan := $(FLOW_COMMON)/floorplan.tcl
lane_SCRIPT_scan := $(FLOW_COMMON)/scan_swap.tcl
lane_SCRIPT_pins := flow/lane/pins.tcl
lane_SCRIPT_pdn := flow/lane/pdn.tcl
lane_SCRIPT_tapcell := $(FLOW_COMMON)/tapcell.tcl
lane_SCRIPT_place := $(FLOW_COMMON)/global_place.tcl
lane_SCRIPT_stitch := $(FLOW_COMMON)/scan_stitch.tcl
lane_SCRIPT_repair := $(FLOW_COMMON)/repair.tcl
lane_SCRIPT_detail := $(FLOW_COMMON)/detail_place.tcl
lane_SCRIPT_cts := $(FLOW_COMMON)/cts.tcl
lane_SCRIPT_groute := $(FLOW_COMMON)/global_route.tcl
lane_SCRIPT_route := $(FLOW_COMMON)/detail_route.tcl
lane_SCRIPT_check := $(FLOW_COMMON)/route_check.tcl
lane_SCRIPT_fill := $(FLOW_COMMON)/fill.tcl
lane_SCRIPT_final := $(FLOW_COMMON)/final.tcl

$(eval $(call flow_level,lane))

# Floorplan and scan targets of the placed lane
.PHONY: lane-check-floorplan
lane-check-floorplan: $(LANE_BUILD)/detail.odb
	FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$(lane_SETTINGS) flow/lane/settings/floorplan.tcl" INPUT_DB=$< \
	  $(OPENROAD) -exit -no_init -threads $(LANE_THREADS) scripts/check_floorplan.tcl

# Picture of the placed or routed lane
LANE_IMAGE_STAGE ?= final
$(eval $(call content_stamp,$(LANE_BUILD)/stamps/image.sha1,$(FLOW_COMMON)/image.tcl,image $(LANE_IMAGE_STAGE)))

.PHONY: lane-image
lane-image: $(LANE_BUILD)/lane.png
$(LANE_BUILD)/lane.png: $(LANE_BUILD)/$(LANE_IMAGE_STAGE).odb $(LANE_BUILD)/stamps/image.sha1
	INPUT_DB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(LANE_THREADS) $(FLOW_COMMON)/image.tcl > $(LANE_BUILD)/logs/image.log 2>&1

# Layout stream
$(eval $(call flow_stream,lane,,,))

# Views for the top
# Each corner's Liberty comes from a session of its own. The views follow
# the routed lane; LANE_VIEW_STAGE=cts gives early ones from the tree.
LANE_VIEW_STAGE ?= final
LANE_VIEWS := $(LANE_BUILD)/views
LANE_VIEW_CORNERS := slow fast typical
LANE_VIEW_SPEF := $(if $(filter final,$(LANE_VIEW_STAGE)),$(LANE_BUILD)/final.spef)
LANE_VIEW_SETTINGS := $(lane_SETTINGS) flow/lane/settings/cts.tcl
$(eval $(call content_stamp,$(LANE_BUILD)/stamps/views.sha1,$(FLOW_COMMON)/abstract.tcl $(FLOW_COMMON)/timing_model.tcl $(FLOW_COMMON)/asap7.tcl $(LANE_VIEW_SETTINGS) $(lane_SDC),views $(LANE_VIEW_STAGE)))

.PHONY: lane-views
lane-views: $(LANE_VIEWS)/agc_lane.lef $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS)/agc_lane_$(corner).lib)

$(LANE_VIEWS)/agc_lane.lef: $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb $(LANE_BUILD)/stamps/views.sha1
	@mkdir -p $(LANE_VIEWS) $(LANE_BUILD)/logs
	@FLOW_HOME=$(FLOW_HOME) INPUT_DB=$< VIEW_FILE=$@ $(OPENROAD) -exit -no_init -threads $(LANE_THREADS) \
	  $(FLOW_COMMON)/abstract.tcl > $(LANE_BUILD)/logs/views_lef.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/logs/views_lef.log; rm -f $@; exit 1; }
	@grep -a '^abstract: ' $(LANE_BUILD)/logs/views_lef.log

$(LANE_VIEWS)/agc_lane_%.lib: $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb $(LANE_BUILD)/stamps/views.sha1
	@mkdir -p $(LANE_VIEWS) $(LANE_BUILD)/logs
	@FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$(LANE_VIEW_SETTINGS)" FLOW_SDC=$(lane_SDC) INPUT_DB=$< \
	  VIEW_CORNER=$* DESIGN_NAME=$(lane_DESIGN) VIEW_FILE=$@ SPEF_FILE=$(LANE_VIEW_SPEF) \
	  $(OPENROAD) -exit -no_init -threads 2 $(FLOW_COMMON)/timing_model.tcl > $(LANE_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/logs/views_$*.log; rm -f $@; exit 1; }
	@grep -a '^timing_model: ' $(LANE_BUILD)/logs/views_$*.log

.PHONY: lane
lane: lane-gds lane-views lane-check-floorplan lane-image

ifeq ($(firstword $(MAKEFILE_LIST)),$(lane_makefile))
.DEFAULT_GOAL := lane
else
.DEFAULT_GOAL := $(lane_previous_goal)
endif
