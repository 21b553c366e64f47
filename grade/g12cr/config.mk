# The cost-reduced outline's flow settings are the low-power grade's, on the
# same netlist. Settings below override the low-power grade's.

include $(dir $(lastword $(MAKEFILE_LIST)))../g12lp/config.mk

# FLOORPLAN
# The bank row sets the width: four pairs of 47.48 um with their 1.08 um
# keep-outs need 198.56 um, and 198.72 um once each pair's west edge is on
# a site. 361 rows keep the core near 2:1.

export CORE_SIZE = 198.720 97.470
export START_UTILIZATION_LIMIT = 70

# SPARE CELLS
# Islands of two scan flops and eight gates, in a grid of rows and columns
# below the bank row and a column in each bank pair's channel, so that
# every register lies within 30 um of a spare flop and of each gate kind.
# The flops are clocked by the tree and left out of the scan chains.

export SPARE_PREFIX = spare_
export SPARE_ISLAND_COLUMNS = 8
export SPARE_ISLAND_ROWS = 3
export SPARE_CHANNEL_ISLANDS = 2
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_GATES = nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L aoi AOI21x1_ASAP7_75t_L \
	oai OAI21x1_ASAP7_75t_L ao AO22x1_ASAP7_75t_L inverter_0 INVx1_ASAP7_75t_L \
	inverter_1 INVx1_ASAP7_75t_L buffer BUFx2_ASAP7_75t_L
export SPARE_CLOCK = clk

# CLOCK TREE
# The shorter register tree needs one buffer behind the root, not three:
# with one, the macros lead their pin registers by 54 ps or more at FF,
# and each buffer taken out gave the scan input's maximum delay about
# 17 ps at SS, which is counted from the register tree's mean arrival.

export MACRO_CLOCK_ROOT_DELAY = 1

# The typical corner's libraries, for the macro leads at TT that the
# clock-skew check reports beside its two corners.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOSING ECO AND RESET RELEASE
# The levels on the cost-reduced outline keep the release lead of
# flow/config.mk and the hold repair without a setup floor, with which
# their routed layouts meet the grade's bars (run H2).
export RESET_REMOVAL_LEAD = 110
export ECO_HOLD_SETUP_MARGIN =
