# Hand-off views

handoff_makefile := $(lastword $(MAKEFILE_LIST))
include $(dir $(handoff_makefile))common/flow.mk

HANDOFF_THREADS := 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
SRAM_LEFS := $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/lef/fakeram7_256x256.lef
SRAM_LIBERTY := $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram7_256x256.lib
export TOP_LANE_LIB_TYPICAL ?= $(dir $(TOP_LANE_LIB_SLOW))agc_lane_typical.lib

# Large files are linked where the file system allows it
handoff_link = mkdir -p $(dir $(2)) && { ln -f $(1) $(2) 2>/dev/null || cp $(1) $(2); }

# Views that every level writes alike
# $(1) level prefix, $(2) design, $(3) build folder, $(4) flow settings
define handoff_level
$(1)_HANDOFF_FILES := $$(addprefix $(3)/handoff/,$(2).gds $(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib) \
  $(2).synth.v $(2).v $(2).lvs.v $(2).spef $(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc constraints/$(2).$(mode).sdc))
$$(eval $$(call content_stamp,$(3)/handoff/stamps/netlist.sha1,$(FLOW_COMMON)/handoff_netlist.tcl $(FLOW_COMMON)/asap7.tcl,netlist $(2)))
$$(eval $$(call content_stamp,$(3)/handoff/stamps/sdc.sha1,$(FLOW_COMMON)/handoff_sdc.tcl $(FLOW_COMMON)/asap7.tcl $(4) $(foreach mode,$(HANDOFF_MODES),constraints/$(2).$(mode).sdc),sdc $(2)))

$(3)/handoff/$(2).gds: $(3)/final.gds
	@$$(call handoff_link,$$<,$$@)

$(3)/handoff/$(2).synth.v: $(3)/synth.odb
	@mkdir -p $$(dir $$@) && cp $(3)/synth.v $$@

$(3)/handoff/$(2).v: $(3)/final.odb
	@mkdir -p $$(dir $$@) && cp $(3)/final.v $$@

$(3)/handoff/$(2).spef: $(3)/final.odb
	@$$(call handoff_link,$(3)/final.spef,$$@)

$(3)/handoff/constraints/$(2).%.sdc: constraints/$(2).%.sdc
	@mkdir -p $$(dir $$@) && cp $$< $$@

$(3)/handoff/$(2).lvs.v: $(3)/final.odb $(3)/handoff/stamps/netlist.sha1
	@mkdir -p $(3)/handoff/logs
	@FLOW_HOME=$(FLOW_HOME) INPUT_DB=$$< VIEW_FILE=$$@ $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) \
	  $(FLOW_COMMON)/handoff_netlist.tcl > $(3)/handoff/logs/lvs.log 2>&1 \
	  || { tail -20 $(3)/handoff/logs/lvs.log; rm -f $$@; exit 1; }
	@grep -a '^netlist: ' $(3)/handoff/logs/lvs.log

$(3)/handoff/$(2).%.sdc: $(3)/final.odb $(3)/handoff/stamps/sdc.sha1 | constraints/$(2).%.sdc
	@mkdir -p $(3)/handoff/logs
	@FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$(4)" FLOW_SDC=constraints/$(2).$$*.sdc INPUT_DB=$(3)/final.odb SPEF_FILE=$(3)/final.spef \
	  VIEW_FILE=$$@ $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(FLOW_COMMON)/handoff_sdc.tcl \
	  > $(3)/handoff/logs/sdc_$$*.log 2>&1 || { tail -20 $(3)/handoff/logs/sdc_$$*.log; rm -f $$@; exit 1; }
	@grep -a '^sdc: ' $(3)/handoff/logs/sdc_$$*.log

.PHONY: $(1)-handoff
$(1)-handoff: $$($(1)_HANDOFF_FILES)

# Read every view back with the tool that takes it
.PHONY: $(1)-views-check
$(1)-views-check: $$($(1)_HANDOFF_FILES) scripts/check_views.tcl scripts/check_gds.py
	@echo "$(1): reading back the views in $(3)/handoff, logs $(3)/handoff/logs/check_*.log"
	@for pass in full:$(2).v netlist:$(2).synth.v lvs:$(2).lvs.v; do \
	  FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$(4)" VIEW_DESIGN=$(2) VIEW_DIR=$(3)/handoff VIEW_PASS=$$$${pass%%:*} \
	    VIEW_NETLIST=$(3)/handoff/$$$${pass#*:} KIT_LEFS="$(FLOW_CELL_LEFS)" MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	    MACRO_LIBERTY="$$($(1)_MACRO_LIBERTY)" PYTHON_EXE=$(HANDOFF_PYTHON) \
	    $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) scripts/check_views.tcl > $(3)/handoff/logs/check_$$$${pass#*:}.log 2>&1; \
	  status=$$$$?; \
	  grep -a -h -E '^(check_(views|gds): |\[ERROR)' $(3)/handoff/logs/check_$$$${pass#*:}.log; \
	  if [ $$$$status -ne 0 ]; then echo "$(1): readback of $$$${pass#*:} failed, exit $$$$status"; exit 1; fi; \
	done
endef

# Lane: abstract and timing models from the lane's own views
$(eval $(call handoff_level,lane,agc_lane,$(LANE_BUILD),$(lane_SETTINGS)))
lane_MACRO_LEFS :=
lane_MACRO_LIBERTY :=

lane_view_copy = test "$(LANE_VIEW_STAGE)" = final \
  || { echo "lane: the hand-off takes the routed lane's views, not those of $(LANE_VIEW_STAGE)"; exit 1; }; \
  mkdir -p $(dir $(2)) && cp $(1) $(2)

$(LANE_BUILD)/handoff/agc_lane.lef: $(LANE_VIEWS)/agc_lane.lef
	@$(call lane_view_copy,$<,$@)

$(LANE_BUILD)/handoff/agc_lane_%.lib: $(LANE_VIEWS)/agc_lane_%.lib
	@$(call lane_view_copy,$<,$@)

# Top: abstract and one timing model per corner from the routed top
top_MACRO_LEFS = $(SRAM_LEFS) $(TOP_LANE_LEF)
top_MACRO_LIBERTY = $(SRAM_LIBERTY) $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_TYPICAL) $(TOP_LANE_LIB_FAST)
$(eval $(call handoff_level,top,columnar_agc,$(TOP_BUILD),$(top_SETTINGS)))
$(eval $(call content_stamp,$(TOP_BUILD)/handoff/stamps/abstract.sha1,$(FLOW_COMMON)/abstract.tcl $(FLOW_COMMON)/asap7.tcl,abstract))
$(eval $(call content_stamp,$(TOP_BUILD)/handoff/stamps/model.sha1,flow/top/timing_model.tcl $(FLOW_COMMON)/asap7.tcl $(top_SETTINGS) $(top_SDC),model))

$(TOP_BUILD)/handoff/columnar_agc.lef: $(TOP_BUILD)/final.odb $(TOP_BUILD)/handoff/stamps/abstract.sha1
	@mkdir -p $(TOP_BUILD)/handoff/logs
	@FLOW_HOME=$(FLOW_HOME) INPUT_DB=$< VIEW_FILE=$@ $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) \
	  $(FLOW_COMMON)/abstract.tcl > $(TOP_BUILD)/handoff/logs/lef.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/handoff/logs/lef.log; rm -f $@; exit 1; }
	@grep -a '^abstract: ' $(TOP_BUILD)/handoff/logs/lef.log

$(TOP_BUILD)/handoff/columnar_agc_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/handoff/stamps/model.sha1
	@mkdir -p $(TOP_BUILD)/handoff/logs
	@FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$(top_SETTINGS)" FLOW_SDC=$(top_SDC) INPUT_DB=$< \
	  VIEW_CORNER=$* DESIGN_NAME=columnar_agc VIEW_FILE=$@ SPEF_FILE=$(TOP_BUILD)/final.spef \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/top/timing_model.tcl > $(TOP_BUILD)/handoff/logs/lib_$*.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/handoff/logs/lib_$*.log; rm -f $@; exit 1; }
	@grep -a '^timing_model: ' $(TOP_BUILD)/handoff/logs/lib_$*.log

# Every level's views, each read back once
.PHONY: views
views: lane-views-check top-views-check
