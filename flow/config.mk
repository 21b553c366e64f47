PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# DESIGN

export DESIGN_NAME = dms
export DESIGN_NICKNAME = dms
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7_m7
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/dms.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dms_func.sdc
export NUM_CORES = 8

# LIBRARIES AND CORNERS

export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export MACRO_NAMES = fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform assigns its own list after this file is read, so the list is
# held with override. DFFHQx4 has no scan twin, and only the rising-edge
# scan flops are wanted.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL* ICG*

# FLOORPLAN

export START_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PIN_ORDER = $(FLOW_SCRIPTS)/pin_order.txt
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Flops of the dms_reset_sync and dms_cdc_sync instances, by their RTL paths.
export SCAN_EXCLUDE = u_core_reset.* u_apb_reset.* u_apb_regs.u_core_reset_sync.* \
	u_apb_regs.u_sync.* u_cdc_core.u_sync.*

# MACROS

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export BANK_CHANNEL = 14.04
export MACRO_KEEPOUT = 1.08
export QUEUE_CHANNEL = 10.8
export QUEUE_SETBACK = 12.96
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export REGION_DENSITY = 0.6

# TAPS AND POWER GRID

export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export TAP_DISTANCE = 25
export MACRO_ROWS_HALO_X = $(MACRO_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(MACRO_KEEPOUT)
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl
