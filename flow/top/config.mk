# Top synthesis settings for OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = columnar_agc
export DESIGN_NICKNAME = columnar_agc

# Sources and constraints come from flow/top.mk
# The lane's RTL is read for its ports only: its Liberty view makes it a
# black box, as are the SRAMs.
export VERILOG_FILES = $(LEVEL_RTL_FILES)
export SDC_FILE = $(LEVEL_SDC)
export SYNTH_HDL_FRONTEND = slang

# Macro views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(TOP_LANE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(TOP_LANE_LIB_SLOW)

# Libraries
# Synthesis maps at the slow corner. The first flavor gives the flops.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock adder map leaves the CORDIC and dB stages too slow for 813.8 ps,
# so adders go through ABC with the rest of the logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Hierarchy
# Every module is kept, because a flat top let ABC turn the CORDIC's prefix
# adders into a ripple of MAJ and OA211 cells.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
