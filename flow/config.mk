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
export BANK_MACRO = fakeram_256x64
export QUEUE_MACRO = fakeregfile_128x64
export MACRO_NAMES = $(BANK_MACRO) $(QUEUE_MACRO)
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
# Fixed at RTL freeze: the core that 52% gave for the netlist of commit
# b3ccbe4 (36,899 cells, 6,594 um2 after the scan swap, run W4).
export CORE_SIZE = 221.886 110.700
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

# CLOCK TREE

export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC = $(PROJECT_ROOT)/constraints/dms_func.sdc
export CLOCK_WIRE_LAYER = M5

# The bank and vertex queue clock pins, their grouping span and the reach
# of their taps (um), the taps tried for each group, their buffer, and the
# least lead over their input registers (ps, fast corner) that passes
# without a warning.
export MACRO_CLOCK = clk
export MACRO_CLOCK_PINS = clk wclk rclk
export MACRO_CLOCK_SPAN = 20
export MACRO_CLOCK_REACH = 70
export MACRO_CLOCK_TRIALS = 6
export MACRO_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_LEAD = 15

# The APB clock's tree is delayed at its root to the core clock's mean
# arrival (ps, slow corner), and the reset synchronizers' release is held
# behind their clock. The lead is set at the slow corner; at 80 ps the fast
# corner kept too little of it and missed removal by 1.8 ps in the shift
# mode (run W3).
export CLOCK_BALANCE = pclk clk
export CLOCK_BALANCE_TOLERANCE = 10
export CLOCK_BALANCE_LIMIT = 24
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export RESET_CLEAR_PIN = RESETN
export RESET_REMOVAL_LEAD = 110
export RESET_DELAY_LIMIT = 12
export RESET_DELAY_BUFFER = BUFx2_ASAP7_75t_L

export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# ROUTING

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_setup.tcl
export MACRO_PIN_KEEPOUT = 0.036
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl

# ECO
# Margins that the ECO on the routed database repairs to, in ps. A setup miss
# starts a repair; so does hold slack under its margin. The router reads the
# scan paths of u_tile_loader about 1.2 ps above sign-off at FF (run R4), and
# a cluster top's flat timing reads hold inside the block 4 to 6 ps worse
# than the block alone, so 12 ps here keeps about 10.8 at sign-off.

export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 12

# The repair also sees the scan shift paths (flow/eco.tcl). Without it, the
# layout of the mended crossing missed hold at scan_en by up to 6.3 ps at
# sign-off in the shift mode (run H1).
export ECO_SHIFT_HOLD = 1
