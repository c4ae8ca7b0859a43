# Flow rules shared by the levels

ifndef FLOW_COMMON_RULES
FLOW_COMMON_RULES := 1

FLOW_HOME ?= /opt/orfs/flow
FLOW_COMMON := flow/common
OPENROAD ?= openroad
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# One openroad stage: $(1) level prefix, $(2) stage, $(3) previous stage
define flow_stage
$(1)_STAGE_SETTINGS_$(2) := $$(wildcard $$(dir $$($(1)_SETTINGS))settings/$(2).tcl)
$$($(1)_BUILD)/$(2).odb: $$($(1)_BUILD)/$(3).odb $$($(1)_SCRIPT_$(2)) $$($(1)_SETTINGS) $$($(1)_STAGE_SETTINGS_$(2)) $$($(1)_SDC) $(FLOW_COMMON)/open.tcl $(FLOW_COMMON)/asap7.tcl
	@mkdir -p $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports
	@echo "$(1): $(2) from $(3) by $$($(1)_SCRIPT_$(2)), log $$($(1)_BUILD)/logs/$(2).log"
	@FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$$($(1)_SETTINGS) $$($(1)_STAGE_SETTINGS_$(2))" FLOW_SDC=$$($(1)_SDC) \
	  DESIGN_NAME=$$($(1)_DESIGN) INPUT_DB=$$< OUTPUT_DB=$$@ STAGE=$(2) \
	  REPORT_DIR=$$($(1)_BUILD)/reports CLOCK_TREE_BUILT=$$(if $$(filter $(2),$$($(1)_CLOCKED_STAGES)),1,0) \
	  TMPDIR=/tmp $(OPENROAD) -exit -no_init -threads $$($(1)_THREADS) $$($(1)_SCRIPT_$(2)) \
	  > $$($(1)_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -40 $$($(1)_BUILD)/logs/$(2).log; echo "$(1): $(2) failed"; rm -f $$@; exit 1; }
	@grep -a -h -E '^[a-z]+: ' $$($(1)_BUILD)/logs/$(2).log | grep -v '^open: ' || true

.PHONY: $(1)-$(2)
$(1)-$(2): $$($(1)_BUILD)/$(2).odb
endef

# Every rule of one level: $(1) level prefix
# Needs $(1)_DESIGN, _BUILD, _CONFIG, _SETTINGS, _SDC, _RTL, _THREADS,
# _DONT_USE, _STAGES (in flow order), _CLOCKED_STAGES and _SCRIPT_<stage>.
# A stage also reads settings/<stage>.tcl beside _SETTINGS where it exists,
# so that a change there restarts the flow from that stage.
define flow_level
$(1)_ORFS_WORK = $$(abspath $$($(1)_BUILD))/orfs
$(1)_ORFS_RESULTS = $$($(1)_ORFS_WORK)/results/asap7/$$($(1)_DESIGN)/base
$(1)_ORFS_REPORTS = $$($(1)_ORFS_WORK)/reports/asap7/$$($(1)_DESIGN)/base
$(1)_ORFS_ARGS = DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) WORK_HOME=$$($(1)_ORFS_WORK) \
  FLOW_HOME=$(FLOW_HOME) LEVEL_RTL_FILES="$$(abspath $$($(1)_RTL))" LEVEL_SDC=$$(abspath $$($(1)_SDC)) \
  NUM_CORES=$$($(1)_THREADS) DONT_USE_CELLS="$$($(1)_DONT_USE)"

# The database takes the time at which the sources were read, so that a
# source edited during synthesis is seen as newer.
$$($(1)_BUILD)/synth.odb: $$($(1)_RTL) $$($(1)_SDC) $$($(1)_CONFIG)
	@mkdir -p $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports
	@echo "$(1): synthesis of $$($(1)_DESIGN), log $$($(1)_BUILD)/logs/synth.log"
	@TMPDIR=/tmp $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $$($(1)_ORFS_ARGS) clean_synth > $$($(1)_BUILD)/logs/synth.log 2>&1
	@TMPDIR=/tmp $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $$($(1)_ORFS_ARGS) synth >> $$($(1)_BUILD)/logs/synth.log 2>&1 \
	  || { tail -40 $$($(1)_BUILD)/logs/synth.log; echo "$(1): synthesis failed"; exit 1; }
	@cp $$($(1)_ORFS_RESULTS)/1_2_yosys.v $$($(1)_BUILD)/synth.v
	@cp $$($(1)_ORFS_REPORTS)/synth_stat.txt $$($(1)_BUILD)/reports/synth.stat.txt
	@cp $$($(1)_ORFS_RESULTS)/1_synth.odb $$@
	@touch -r $$($(1)_ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $$@
	@grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$$$|Chip area' $$($(1)_BUILD)/reports/synth.stat.txt | tail -2 || true

.PHONY: $(1)-synth
$(1)-synth: $$($(1)_BUILD)/synth.odb

$$(foreach pair,$$(join $$(addsuffix :,$$($(1)_STAGES)),synth $$($(1)_STAGES)),$$(if $$(findstring :,$$(pair)),\
  $$(eval $$(call flow_stage,$(1),$$(word 1,$$(subst :, ,$$(pair))),$$(word 2,$$(subst :, ,$$(pair)))))))

# Cell counts of the synthesized netlist by instance
.PHONY: $(1)-cells
$(1)-cells: $$($(1)_BUILD)/reports/synth.cells.rpt
$$($(1)_BUILD)/reports/synth.cells.rpt: $$($(1)_BUILD)/synth.odb $(FLOW_COMMON)/cell_counts.tcl
	@INPUT_DB=$$< $(OPENROAD) -exit -no_init -threads 1 $(FLOW_COMMON)/cell_counts.tcl \
	  > $$($(1)_BUILD)/logs/cells.log 2>&1 || { tail -20 $$($(1)_BUILD)/logs/cells.log; exit 1; }
	@sed -n '/^instance /,$$$$p' $$($(1)_BUILD)/logs/cells.log > $$@
	@cat $$@

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf $$($(1)_BUILD)/*
endef

endif
