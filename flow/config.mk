# Urmia-DPD flow settings on OpenROAD-flow-scripts

# Design
export DESIGN_NAME = urmia_dpd
export DESIGN_NICKNAME = urmia_dpd
export PLATFORM = asap7

DPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DPD_FLOW := $(DPD_ROOT)/flow
export DPD_ROOT DPD_FLOW

export VERILOG_FILES = $(sort $(wildcard $(DPD_ROOT)/rtl/*.sv))
export SDC_FILE = $(DPD_ROOT)/constraints/urmia_dpd_flow.sdc

export NUM_CORES = 8

# Libraries and corners
# LVT comes first, so flops, clock buffers and ties are LVT. RVT stays loaded for the
# port driver that the SDC names (BUFx4_ASAP7_75t_R).
export ASAP7_USE_VT = LVT RVT SLVT

DPD_MACROS = fakeram7_256x32 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(DPD_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DPD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis maps at SS. Later stages time SS and FF together; the macros have one
# typical view, which both corners read.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DONT_USE_CELLS is given on make's command line (flow/flow.mk), because the platform
# overwrites any value set here.

include $(DPD_FLOW)/synth.mk
include $(DPD_FLOW)/floorplan.mk
include $(DPD_FLOW)/place.mk
include $(DPD_FLOW)/scan.mk $(DPD_FLOW)/cts.mk $(DPD_FLOW)/route.mk $(DPD_FLOW)/finish.mk
