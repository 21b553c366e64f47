source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
pin_access

# Stopped after TRACE_ITERATIONS extra iterations, so that the report
# lists the gcell edges and nets still over their tracks at that point.
global_route -congestion_iterations $::env(TRACE_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(TRACE_REPORT)
