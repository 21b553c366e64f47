source [file dirname [info script]]/timing_report.tcl

# GLOBAL ROUTE RECORD
# The route above already stopped the flow if it left any overflow.

utl::teeFileBegin $::env(REPORTS_DIR)/5_1_global_route.txt
report_wire_length -summary -global_route
report_design_area
utl::teeFileEnd

report_stage_timing $::env(REPORTS_DIR)/5_1_timing.txt
