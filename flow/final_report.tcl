source [file dirname [info script]]/timing_report.tcl

# TIMING BY CORNER
# The extraction is read for each corner, as sign-off does.

foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

# Port budgets from the routed tree's arrivals, as in the ECO stage.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
report_stage_timing $::env(REPORTS_DIR)/6_timing.txt

utl::teeFileBegin $::env(REPORTS_DIR)/6_final.txt
report_wire_length -summary -detailed_route
report_cell_usage
report_design_area
utl::teeFileEnd
