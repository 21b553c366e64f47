# The derivative's flow settings are the cost-reduced outline's, on its own
# netlist, memories and outline. Settings below override those.

include $(dir $(lastword $(MAKEFILE_LIST)))../../grade/g12cr/config.mk

# DESIGN

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lite/synth/dms.v

# MEMORIES

export BANK_MACRO = fakeram7_128x64
export QUEUE_MACRO = fakeregfile_64x64
export BANK_ADDRESS_BITS = 7

# FLOORPLAN
# 3,255 sites by 324 rows: one site or one row more misses the die goal of
# 16,533 um2. The half-height banks stand in two rows of side-by-side
# pairs east of the queue, which keeps its place behind the vertex pins;
# the upper row's lanes lie in the gap between the rows.

export CORE_SIZE = 175.770 87.480
export START_UTILIZATION_LIMIT = 70
BANK_ARRANGEMENT ?= two_rows
export BANK_ARRANGEMENT
export BANK_ROW_GAP = 10.8

# The queue pair moves west onto the edge's keep-out, still over the vertex
# pins: centred on them it left a column of cells 5.7 um wide between the
# queue and the edge, whose registers were 31 to 33 um from any spare
# along a path round the queue.
export QUEUE_OFFSET = -6

# SPARE CELLS
# A grid of 8 by 4 islands over the whole core and one in each channel, so
# that every register lies within 30 um of each spare kind along a path
# round the macros' keep-outs.

export SPARE_ISLAND_COLUMNS = 8
export SPARE_ISLAND_ROWS = 4
export SPARE_CHANNEL_ISLANDS = 1
