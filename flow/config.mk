export DESIGN_NAME = bse
export DESIGN_NICKNAME = bse
export PLATFORM = asap7

BSE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
BSE_NETLIST ?= $(BSE_ROOT)/build/bse/synth/bse.v
BSE_SDC ?= $(BSE_ROOT)/constraints/bse_func.sdc
BSE_FLOORPLAN_DIR ?= $(BSE_ROOT)/build/bse/floorplan
export BSE_ROOT
export BSE_SDC

# netlist and constraints
export SYNTH_NETLIST_FILES = $(BSE_NETLIST)
export SDC_FILE = $(BSE_SDC)

# libraries: the first Vt gives ties, fill and hold buffers; flops stay LVT by the dont-use list in flow/flow.mk
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: outline, pins and macros come from flow/floorplan.py
include $(BSE_FLOORPLAN_DIR)/floorplan.mk
export PRE_FLOORPLAN_TCL = $(BSE_ROOT)/flow/dont_use.tcl
export FOOTPRINT_TCL = $(BSE_FLOORPLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(BSE_ROOT)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BSE_FLOORPLAN_DIR)/macros.tcl

# keep-out around every macro, in rows cut by tapcell
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(BSE_ROOT)/flow/tapcell.tcl

# power grid
export PDN_TCL = $(BSE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(BSE_ROOT)/flow/pdn_check.tcl

# routing layers: signals up to M7, M8 and M9 for power alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BSE_ROOT)/scripts/scan_stitch.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(BSE_ROOT)/flow/dont_use.tcl

# reports
export PRE_FINAL_REPORT_TCL = $(BSE_ROOT)/flow/layer_rc.tcl


# clock tree, routing and GDS settings, kept apart so that a change there reruns no earlier stage
include $(BSE_ROOT)/flow/clock.mk
include $(BSE_ROOT)/flow/route.mk
