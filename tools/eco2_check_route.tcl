read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO2_DEF)

# RULE CHECK
# The router's own check of the whole patched layout, routing nothing.

set_thread_count $::env(ECO2_THREADS)
detailed_route -check_only -output_drc $::env(ECO2_DRC) -verbose 1
