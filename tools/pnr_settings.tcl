# NOISE CURES
# The router's repairs buffer nets against switching neighbours, which no
# sign-off limit asks for. The setting is kept in the database.

set_signoff_parts -noise_cures 0

# HOLD REPAIR IN THE ECO
# By default the router's hold repair also pads ends that meet the margin
# narrowly: on the layout of run W5, asked for 8 ps, it added 1,345 buffers
# and resized 2,297 cells for 15 ends under the margin. The ECO stage
# (flow/eco.tcl) passes these options to it, so that it takes only the ends
# under the margin and moves no standing cell.

set ::eco_hold_repair_options {-hold_missed_only -skip_cell_moves}
