# Worst setup and hold paths at each corner, with the clock tree's skew
# and the design's area, into the file named.
proc report_stage_timing { file } {
  utl::teeFileBegin $file
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts "CORNER $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
    report_clock_skew -scenes $corner
  }
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  utl::teeFileEnd
}
