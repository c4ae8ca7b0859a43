# Flow rules shared by the levels

ifndef FLOW_COMMON_RULES
FLOW_COMMON_RULES := 1

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
FLOW_COMMON := flow/common
OPENROAD ?= openroad
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Content stamps
# The checkout is laid anew for every session while build/ persists, so
# file dates say nothing about changes. Each step instead depends on a
# stamp holding a hash of its inputs' content and of its settings, and the
# stamp is rewritten only when that hash changes.
# $(1) stamp file, $(2) input files, $(3) settings text
define content_stamp
$(1): flow_force
	@mkdir -p $$(dir $$@)
	@set -o pipefail; { echo '$(strip $(3))'; sha1sum $(sort $(2)); } | sha1sum | cut -d ' ' -f 1 > $$@.new \
	  || { rm -f $$@.new; echo "stamp: cannot hash the inputs of $$@"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: inputs of $$(basename $$(notdir $$@)) changed"; fi
endef

.PHONY: flow_force
flow_force:

# One openroad stage: $(1) level prefix, $(2) stage, $(3) previous stage
define flow_stage
$(1)_STAGE_SETTINGS_$(2) := $$(wildcard $$(dir $$($(1)_SETTINGS))settings/$(2).tcl)
$(1)_INPUTS_$(2) := $$($(1)_SCRIPT_$(2)) $$($(1)_SETTINGS) $$($(1)_STAGE_SETTINGS_$(2)) $$($(1)_SDC) \
  $(FLOW_COMMON)/open.tcl $(FLOW_COMMON)/asap7.tcl $$($(1)_EXTRA_$(2))
$(1)_CLOCKED_$(2) := $$(if $$(filter $(2),$$($(1)_CLOCKED_STAGES)),1,0)
$$(eval $$(call content_stamp,$$($(1)_BUILD)/stamps/$(2).sha1,$$($(1)_INPUTS_$(2)),$(2) $$($(1)_DESIGN) $$($(1)_CLOCKED_$(2)) $$($(1)_NOTE_$(2))))

$$($(1)_BUILD)/$(2).odb: $$($(1)_BUILD)/$(3).odb $$($(1)_BUILD)/stamps/$(2).sha1
	@mkdir -p $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports
	@echo "$(1): $(2) from $(3) by $$($(1)_SCRIPT_$(2)), log $$($(1)_BUILD)/logs/$(2).log, `date -u +%H:%M:%S`"
	@FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$$($(1)_SETTINGS) $$($(1)_STAGE_SETTINGS_$(2))" FLOW_SDC=$$($(1)_SDC) \
	  DESIGN_NAME=$$($(1)_DESIGN) INPUT_DB=$$< OUTPUT_DB=$$@ STAGE=$(2) \
	  REPORT_DIR=$$($(1)_BUILD)/reports CLOCK_TREE_BUILT=$$($(1)_CLOCKED_$(2)) \
	  TMPDIR=/tmp $(OPENROAD) -exit -no_init -threads $$($(1)_THREADS) $$($(1)_SCRIPT_$(2)) \
	  > $$($(1)_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -40 $$($(1)_BUILD)/logs/$(2).log; echo "$(1): $(2) failed"; rm -f $$@; exit 1; }
	@grep -a -h -E '^[a-z_]+: ' $$($(1)_BUILD)/logs/$(2).log | grep -v '^open: ' || true

.PHONY: $(1)-$(2)
$(1)-$(2): $$($(1)_BUILD)/$(2).odb
endef

# Every rule of one level: $(1) level prefix
# Needs $(1)_DESIGN, _BUILD, _CONFIG, _SETTINGS, _SDC, _RTL, _THREADS,
# _DONT_USE, _STAGES (in flow order), _CLOCKED_STAGES and _SCRIPT_<stage>.
# A stage also reads settings/<stage>.tcl beside _SETTINGS where it exists,
# and _EXTRA_<stage> lists other files that its script reads. _NOTE_<stage>,
# where set, joins the stage's stamp, for a choice that changes its input.
define flow_level
$(1)_ORFS_WORK = $$(abspath $$($(1)_BUILD))/orfs
$(1)_ORFS_RESULTS = $$($(1)_ORFS_WORK)/results/asap7/$$($(1)_DESIGN)/base
$(1)_ORFS_REPORTS = $$($(1)_ORFS_WORK)/reports/asap7/$$($(1)_DESIGN)/base
$(1)_ORFS_ARGS = DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) WORK_HOME=$$($(1)_ORFS_WORK) \
  FLOW_HOME=$(FLOW_HOME) LEVEL_RTL_FILES="$$(abspath $$($(1)_RTL))" LEVEL_SDC=$$(abspath $$($(1)_SDC)) \
  NUM_CORES=$$($(1)_THREADS) DONT_USE_CELLS="$$($(1)_DONT_USE)"

$$(eval $$(call content_stamp,$$($(1)_BUILD)/stamps/synth.sha1,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_CONFIG) $$($(1)_SYNTH_EXTRA),synth $$($(1)_DESIGN) $$($(1)_RTL) $$($(1)_DONT_USE)))

# The kit flow's synthesis runs serially: its rule for 1_2_yosys.v and
# 1_2_yosys.sdc is not grouped, so under make -j both targets started
# Yosys at once and the two runs wrote the same mem.json (a CI run failed
# on it).
$$($(1)_BUILD)/synth.odb: $$($(1)_BUILD)/stamps/synth.sha1
	@mkdir -p $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports
	@echo "$(1): synthesis of $$($(1)_DESIGN), log $$($(1)_BUILD)/logs/synth.log, `date -u +%H:%M:%S`"
	@TMPDIR=/tmp $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $$($(1)_ORFS_ARGS) clean_synth > $$($(1)_BUILD)/logs/synth.log 2>&1
	@TMPDIR=/tmp $$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile $$($(1)_ORFS_ARGS) synth >> $$($(1)_BUILD)/logs/synth.log 2>&1 \
	  || { tail -40 $$($(1)_BUILD)/logs/synth.log; echo "$(1): synthesis failed"; exit 1; }
	@cp $$($(1)_ORFS_RESULTS)/1_2_yosys.v $$($(1)_BUILD)/synth.v
	@cp $$($(1)_ORFS_REPORTS)/synth_stat.txt $$($(1)_BUILD)/reports/synth.stat.txt
	@cp $$($(1)_ORFS_RESULTS)/1_synth.odb $$@
	@grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$$$|Chip area' $$($(1)_BUILD)/reports/synth.stat.txt | tail -2 || true

.PHONY: $(1)-synth
$(1)-synth: $$($(1)_BUILD)/synth.odb

$$(foreach pair,$$(join $$(addsuffix :,$$($(1)_STAGES)),synth $$($(1)_STAGES)),$$(if $$(findstring :,$$(pair)),\
  $$(eval $$(call flow_stage,$(1),$$(word 1,$$(subst :, ,$$(pair))),$$(word 2,$$(subst :, ,$$(pair)))))))

# Cell counts of the synthesized netlist by instance
$$(eval $$(call content_stamp,$$($(1)_BUILD)/stamps/cells.sha1,$(FLOW_COMMON)/cell_counts.tcl,cells))

.PHONY: $(1)-cells
$(1)-cells: $$($(1)_BUILD)/reports/synth.cells.rpt
$$($(1)_BUILD)/reports/synth.cells.rpt: $$($(1)_BUILD)/synth.odb $$($(1)_BUILD)/stamps/cells.sha1
	@INPUT_DB=$$< $(OPENROAD) -exit -no_init -threads 1 $(FLOW_COMMON)/cell_counts.tcl \
	  > $$($(1)_BUILD)/logs/cells.log 2>&1 || { tail -20 $$($(1)_BUILD)/logs/cells.log; exit 1; }
	@sed -n '/^instance /,$$$$p' $$($(1)_BUILD)/logs/cells.log > $$@
	@cat $$@

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf $$($(1)_BUILD)/*
endef

# Layout stream of a level: $(1) level prefix, $(2) macro LEFs, $(3) macro
# layouts, $(4) pattern of macros that have no layout
# The cells' views are referred to from the DEF's folder, so the KLayout
# technology is written beside the DEF. A lost view or via shows only as a
# warning, so any warning fails the stream but the DEF's unit, which the
# reader scales to the technology's, and the macros that are allowed to
# stay empty.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_VTS := L R SL
FLOW_CELL_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(FLOW_VTS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_CELL_GDS := $(foreach vt,$(FLOW_VTS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define flow_stream
$$(eval $$(call content_stamp,$$($(1)_BUILD)/stamps/gds.sha1,$(FLOW_PLATFORM)/KLayout/asap7.lyt $(FLOW_CELL_LEFS) $(FLOW_CELL_GDS) $(2) $(3) $(FLOW_HOME)/util/def2stream.py,gds $(4)))

.PHONY: $(1)-gds
$(1)-gds: $$($(1)_BUILD)/final.gds
$$($(1)_BUILD)/final.gds: $$($(1)_BUILD)/final.odb $$($(1)_BUILD)/stamps/gds.sha1
	@echo "$(1): stream $$@, log $$($(1)_BUILD)/logs/gds.log"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $$($(1)_BUILD)/klayout.lyt --lef-files $(FLOW_CELL_LEFS) $(2) --reference-dir $$(abspath $$($(1)_BUILD)) \
	  > $$($(1)_BUILD)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY="$(4)" klayout -zz -rd design_name=$$($(1)_DESIGN) -rd in_def=$$($(1)_BUILD)/final.def -rd in_files="$(FLOW_CELL_GDS) $(3)" \
	  -rd seal_file="" -rd out_file=$$($(1)_BUILD)/final.new.gds -rd tech_file=$$($(1)_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $$($(1)_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/logs/gds.log; echo "$(1): stream failed"; rm -f $$($(1)_BUILD)/final.new.gds; exit 1; }
	@if grep -a -i -E 'warning|error' $$($(1)_BUILD)/logs/gds.log | grep -v 'DEF UNITS does not match reader DBU' \
	  | grep -v -E "LEF Cell '$(4)' ignored. Matches GDS_ALLOW_EMPTY"; then \
	  echo "$(1): stream reported the lines above"; rm -f $$($(1)_BUILD)/final.new.gds; exit 1; fi
	@mv $$($(1)_BUILD)/final.new.gds $$@
endef

endif
