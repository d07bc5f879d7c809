# tso on asap7, from the synthesized netlist to the routed layout
FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

export DESIGN_NAME = tso
export DESIGN_NICKNAME = tso
export PLATFORM = asap7

export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/tso_impl.sdc

# libraries: flops and clock buffers come from the first Vt
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# memories
MEMORIES = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# routing layers: signals on M1 to M7, the supply mesh on M8 and M9
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)floorplan.mk
include $(FLOW_DIR)place.mk
include $(FLOW_DIR)cts.mk
include $(FLOW_DIR)route.mk
