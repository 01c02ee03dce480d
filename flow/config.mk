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

# ROUTING LAYERS
# Signals use M1 to M7, with M2 as the lowest routing layer, and the grid owns M8 and M9.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# STAGES
# Each stage's settings are in a file of their own, so that a change to one redoes that
# stage and the ones after it only. flow/run_stage.sh gives the thread count.
include $(KERRIA_FLOW)/synth.mk
include $(KERRIA_FLOW)/floorplan.mk
include $(KERRIA_FLOW)/place.mk
include $(KERRIA_FLOW)/cts.mk
include $(KERRIA_FLOW)/route.mk
