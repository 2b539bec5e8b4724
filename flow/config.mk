# Pilchard-DPL flow settings, read by OpenROAD-flow-scripts and by the own stages

export DESIGN_NAME = pilchard_dpl
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/pilchard_dpl.sdc
export SYNTH_HDL_FRONTEND = slang

# Libraries
# Flops and clock buffers take the first Vt named here.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

SRAM_MASTERS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow
# arithmetic on this kit, so both are off and the speed script maps alone.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The SDC sets its periods through a mode variable, which the flow's own
# parser can't read.
export ABC_CLOCK_PERIOD_IN_PS = 946.9
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 2.16
export MACRO_ROW_DEPTH = 10
export SRAM_CHANNEL = 15
export KEEPOUT_SIZE = 24
export KEEPOUT_CLEARANCE = 10
export TAP_DISTANCE = 25
export LANE_INSTANCE = ^(.*lane[^/]*)/
export LANE_REGION_UTILIZATION = 0.5

# Placement
export PLACE_DENSITY = 0.65
# No free sites beside the cells. Run 011 kept one site each side of every
# cell; its router's first iteration left 24,293 markers against run 009's
# 20,070 without padding, global routing's M2 and M3 demand rose by 14%, and
# placement setup on ideal clocks fell from +65.9 to -52.7 ps.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
