# Release 1.1's flow settings are release 1.0's, on the level's netlist.
# Settings below override the release's.

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

# DESIGN

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/eco1/synth/dms.v

# The release's synchronizers and the clear synchronizer of ECO 1.
export SCAN_EXCLUDE = u_core_reset.* u_apb_reset.* u_apb_regs.u_core_reset_sync.* \
	u_apb_regs.u_sync.* u_cdc_core.u_sync.* u_cdc_core.u_clear_sync.*
