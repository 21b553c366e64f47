# FILLERS
# Rows are filled before detailed routing, so that the router sees the
# fillers' and decaps' metal.

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
