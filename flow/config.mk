export KERRIA_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export KERRIA_FLOW := $(KERRIA_ROOT)/flow

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = kerria_prc
export DESIGN_NICKNAME = kerria_prc
export VERILOG_FILES ?= $(KERRIA_ROOT)/rtl/kerria_pkg.sv \
	$(filter-out %/kerria_pkg.sv,$(sort $(wildcard $(KERRIA_ROOT)/rtl/*.sv)))
export SDC_FILE = $(KERRIA_FLOW)/kerria_prc_func.sdc
export KERRIA_SDC = $(KERRIA_FLOW)/kerria_prc_func.sdc
export NUM_CORES = 4

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# LIBRARIES AND CORNERS
# LVT comes first, so that flops and clock buffers are LVT. SLVT is left to repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Register copies for fan-out are kept apart in synthesis (see synth_keep.tcl).
export SYNTH_CANONICALIZE_TCL = $(KERRIA_FLOW)/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941

# The inversion unit's static schedule is a read-only table of 256 x 108 bits, which maps
# to logic. Every writable store of that size is an SRAM macro.
export SYNTH_MEMORY_MAX_BITS = 32768

# FLOORPLAN
# The outline comes from the synthesized area in floorplan.tcl, so no utilization is set here.
export KERRIA_UTILIZATION = 54
export KERRIA_ASPECT = 1.5
export KERRIA_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(KERRIA_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(KERRIA_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS = $(KERRIA_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(KERRIA_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(KERRIA_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(KERRIA_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(KERRIA_FLOW)/place_checks.tcl
export KERRIA_SCAN_CHAINS = 32
export KERRIA_SCAN_CHAIN_LIMIT = 500
export KERRIA_SCAN_BUFFER = BUFx2_ASAP7_75t_L

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(KERRIA_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(KERRIA_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(KERRIA_FLOW)/layer_rc.tcl
