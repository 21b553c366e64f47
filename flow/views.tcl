source $::env(SCRIPTS_DIR)/util.tcl

# ONE CORNER
# Each corner's timing view is written in a session of its own. With
# several corners loaded, the fast view took the slow clock-to-output.

foreach lib [concat $::env($::env(VIEW_LIB_SET)) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_SOURCE)/6_final.odb
read_spef $::env(VIEW_SPEF)

# The constraints come without the inputs' driving cells: with them, every
# arc of the model took the clock port's driver, and a top read hold from
# it too kindly.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set views $::env(VIEW_DIR)
if { $::env(VIEW_CORNER) == "ss" } {
  write_sdc -no_timestamp $views/dms.sdc
  write_abstract_lef $views/dms.lef
}
write_timing_model -library_name dms_$::env(VIEW_CORNER) -cell_name dms $views/dms_$::env(VIEW_CORNER).lib
