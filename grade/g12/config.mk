# The grade's flow settings are release 1.0's, on the grade's netlist and
# constraints. Settings below override the release's.

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

GRADE_ROOT := $(PROJECT_ROOT)/build/g12

# DESIGN

export SYNTH_NETLIST_FILES = $(GRADE_ROOT)/synth/dms.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dms_g12_func.sdc
export FUNC_SDC = $(PROJECT_ROOT)/constraints/dms_g12_func.sdc

# FLOORPLAN
# The outline is release 1.0's, so the starting utilization is a ceiling
# here, not a target.

export START_UTILIZATION_LIMIT = 55

# The release's synchronizers and the clear synchronizer of ECO 1.
export SCAN_EXCLUDE = u_core_reset.* u_apb_reset.* u_apb_regs.u_core_reset_sync.* \
	u_apb_regs.u_sync.* u_cdc_core.u_sync.* u_cdc_core.u_clear_sync.*

# CLOSING ECO
# The grade's margins are +15 ps of setup at SS and +10 ps of hold at FF in
# both modes at sign-off. Trial run G1 read hold 2 ps lower at sign-off than
# the ECO's margin of 12 ps, on inputs of the fill port and on scan_en in
# the shift mode, which the release's ECO does not see.

export ECO_HOLD_MARGIN = 14
export ECO_SETUP_FLOOR = 20
export ECO_SETUP_MARGIN = 25

# RESET RELEASE
# The routed tree reaches the core reset synchronizer about 35 ps later than
# the placement's estimate, and with the lead of flow/config.mk the release
# missed removal by 34.4 ps at SS in the shift mode (run H1).
export RESET_REMOVAL_LEAD = 160
