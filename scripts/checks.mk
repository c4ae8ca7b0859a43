# Project checks of the targets that sign-off does not measure

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
VERILATOR ?= verilator
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 3

# Databases and netlists of each level
CHECK_LANE_NETLIST ?= build/lane/synth.v
CHECK_TOP_NETLIST ?= build/top/synth.v
CHECK_LANE_DB ?= build/lane/final.odb
CHECK_TOP_DB ?= build/top/final.odb
CHECK_LANE_CTS_DB ?= build/lane/final.odb
CHECK_LANE_SPEF ?= build/lane/final.spef
CHECK_TOP_CTS_DB ?= build/top/final.odb
CHECK_LANE_FINAL_NETLIST ?= build/lane/final.v
CHECK_TOP_FINAL_NETLIST ?= build/top/final.v
CHECK_TOP_SPEF ?= build/top/final.spef
CHECK_TOP_LANE_LIB_SLOW ?= $(abspath build/lane/views/agc_lane_slow.lib)
CHECK_TOP_LANE_LIB_FAST ?= $(abspath build/lane/views/agc_lane_fast.lib)

checks_env = FLOW_HOME=$(FLOW_HOME) TOP_LANE_LIB_SLOW=$(CHECK_TOP_LANE_LIB_SLOW) TOP_LANE_LIB_FAST=$(CHECK_TOP_LANE_LIB_FAST)

.PHONY: checks check-four-state check-gated-share check-slvt check-idle-power check-clock-slew check-insertion check-scan-shift check-flat-timing check-power-sources
checks: check-four-state check-gated-share check-slvt check-idle-power check-clock-slew check-insertion check-scan-shift check-flat-timing check-power-sources

# No control output unknown after reset
check-four-state:
	FLOW_HOME=$(FLOW_HOME) FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state tclsh scripts/check_four_state.tcl

# core_clk flops behind the nine regional gates
check-gated-share:
	FLOW_HOME=$(FLOW_HOME) GATED_TOP_NETLIST=$(CHECK_TOP_NETLIST) GATED_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	  $(STA) -no_init -exit scripts/check_gated_share.tcl

# SLVT share of each level and of the whole block
check-slvt:
	SLVT_LANE_DB=$(CHECK_LANE_DB) SLVT_TOP_DB=$(CHECK_TOP_DB) \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/check_slvt.tcl

# Idle standard-cell power against full load
# The routed top replaces the synthesized one once it exists, and its SPEF
# is then taken from beside it.
CHECK_IDLE_LANE_NETLIST ?= build/lane/final.v
CHECK_IDLE_TOP_NETLIST ?= $(if $(wildcard build/top/final.v),build/top/final.v,build/top/synth.v)
check-idle-power:
	$(checks_env) IDLE_BUILD=$(CHECKS_BUILD)/idle_power IDLE_TOP_NETLIST=$(CHECK_IDLE_TOP_NETLIST) \
	  IDLE_LANE_NETLIST=$(CHECK_IDLE_LANE_NETLIST) IDLE_LANE_SPEF=$(CHECK_LANE_SPEF) IDLE_THREADS=$(CHECKS_THREADS) \
	  tclsh scripts/check_idle_power.tcl

# Clock-path slew on the final layouts, where the SDC limits it
check-clock-slew:
	@status=0; \
	$(checks_env) CLOCK_SLEW_LEVEL=lane CLOCK_SLEW_DB=$(CHECK_LANE_DB) \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/check_clock_slew.tcl || status=1; \
	$(checks_env) CLOCK_SLEW_LEVEL=top CLOCK_SLEW_DB=$(CHECK_TOP_DB) \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/check_clock_slew.tcl || status=1; \
	exit $$status

# Insertion delay and skew at the slow corner, the lane first
# The top runs even when the lane misses, since it reads the lane's figures.
check-insertion:
	@status=0; \
	$(checks_env) INSERTION_LEVEL=lane INSERTION_DB=$(CHECK_LANE_CTS_DB) INSERTION_SPEF=$(CHECK_LANE_SPEF) INSERTION_LANE_RESULT=$(CHECKS_BUILD)/insertion_lane.txt \
	  $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) scripts/check_insertion.tcl || status=1; \
	$(checks_env) INSERTION_LEVEL=top INSERTION_DB=$(CHECK_TOP_CTS_DB) INSERTION_SPEF=$(CHECK_TOP_SPEF) INSERTION_LANE_RESULT=$(CHECKS_BUILD)/insertion_lane.txt \
	  $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) scripts/check_insertion.tcl || status=1; \
	exit $$status

# Shift through every scan chain of the routed netlists, the lane first
check-scan-shift:
	@status=0; \
	FLOW_HOME=$(FLOW_HOME) SCAN_LEVEL=lane SCAN_LANE_NETLIST=$(CHECK_LANE_FINAL_NETLIST) \
	  SCAN_BUILD=$(CHECKS_BUILD)/scan_shift_lane SCAN_THREADS=$(CHECKS_THREADS) tclsh scripts/check_scan_shift.tcl || status=1; \
	FLOW_HOME=$(FLOW_HOME) SCAN_LEVEL=top SCAN_LANE_NETLIST=$(CHECK_LANE_FINAL_NETLIST) SCAN_TOP_NETLIST=$(CHECK_TOP_FINAL_NETLIST) \
	  SCAN_BUILD=$(CHECKS_BUILD)/scan_shift_top SCAN_THREADS=$(CHECKS_THREADS) tclsh scripts/check_scan_shift.tcl || status=1; \
	exit $$status

# Flat setup and hold of the top with its lanes, one session a mode and corner
# Every session runs, so that one miss does not hide another.
check-flat-timing:
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_TOP_NETLIST=$(CHECK_TOP_FINAL_NETLIST) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) \
	      FLAT_LANE_NETLIST=$(CHECK_LANE_FINAL_NETLIST) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF) \
	      FLAT_REPORT=$(CHECKS_BUILD)/flat_timing/$$mode.$$corner.rpt \
	      $(STA) -no_init -exit -threads $(CHECKS_THREADS) scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Sign-off's power feed points against those that the top grid was built with
CHECK_TOP_POWER_SOURCES ?= $(dir $(CHECK_TOP_DB))reports/power_sources.toml
check-power-sources:
	$(PYTHON) scripts/check_power_sources.py signoff/columnar_agc.toml $(CHECK_TOP_POWER_SOURCES)
