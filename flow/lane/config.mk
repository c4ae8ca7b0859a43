# Lane synthesis settings for OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = agc_lane
export DESIGN_NICKNAME = agc_lane

# Sources and constraints come from flow/lane.mk
export VERILOG_FILES = $(LEVEL_RTL_FILES)
export SDC_FILE = $(LEVEL_SDC)
export SYNTH_HDL_FRONTEND = slang

# Libraries
# Synthesis maps at the slow corner. The first flavor gives the flops.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock adder map (FAx1, HAxp5) leaves the 8x8 multipliers too slow
# for 813.8 ps, so adders go through ABC with the rest of the logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Hierarchy
# Every module keeps its name, so cells can be counted by unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
