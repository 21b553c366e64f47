source $::env(SCRIPTS_DIR)/util.tcl

# Worst slack of the port paths at one corner, on the parasitics named by
# SLACK_SPEF, with the functional constraints as sign-off reads them
# (drivers included).

foreach lib [concat $::env($::env(SLACK_LIB_SET)) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(SLACK_SOURCE)/6_final.odb
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
source $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

set inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni {clk pclk rst_n presetn test_mode scan_en} } {
    lappend inputs $port
  }
}
set outputs [all_outputs]

set out [open $::env(SLACK_REPORT) w]
foreach { name from to delay } [list \
  input_setup $inputs {} max \
  input_hold $inputs {} min \
  output_setup {} $outputs max \
  output_hold {} $outputs min] {
  set options [list -path_delay $delay -group_path_count 1 -sort_by_slack]
  if { $from != {} } {
    lappend options -from $from
  } else {
    lappend options -to $to
  }
  set paths [find_timing_paths {*}$options]
  if { [llength $paths] == 0 } {
    puts $out "$name none"
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%s %.2f %s %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
