# VIEWS

write_def $::env(RESULTS_DIR)/3_5_place_dp.def

# TIMING
# Setup binds at the slow corner; the paths are reported there.

utl::teeFileBegin $::env(REPORTS_DIR)/3_5_timing.txt
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout}
report_design_area
utl::teeFileEnd
