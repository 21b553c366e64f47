# ROUTE RECORD

utl::teeFileBegin $::env(REPORTS_DIR)/5_2_route.txt
report_wire_length -summary -detailed_route
report_design_area
utl::teeFileEnd
