source [file dirname [info script]]/scan_flops.tcl

# AREA OF THE NETLIST
# Flops count at the size of their scan twins, which they take after the
# floorplan.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $inst]
  if { $twin != "" } {
    set master $twin
    incr scan_flops
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# OUTLINE
# Whole rows and whole sites, wide along x.

foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]

# Until RTL freeze the core is sized from the netlist at START_UTILIZATION;
# from then on CORE_SIZE (width and height in um) holds the outline that
# sizing gave, and the starting utilization is only reported.

if { [info exists ::env(CORE_SIZE)] && [llength $::env(CORE_SIZE)] == 2 } {
  lassign $::env(CORE_SIZE) width_given height_given
  set rows [expr { round($height_given / $row_height) }]
  set sites [expr { round($width_given / $site_width) }]
  if { abs($rows * $row_height - $height_given) > 0.001 || abs($sites * $site_width - $width_given) > 0.001 } {
    utl::error FLW 960 "CORE_SIZE $::env(CORE_SIZE) is not whole rows and sites."
  }
} else {
  set utilization [expr { $::env(START_UTILIZATION) / 100.0 }]
  set core_target [expr { ($cell_area + $macro_area) / $utilization }]
  set height_target [expr { sqrt($core_target * $::env(CORE_ASPECT_RATIO)) }]
  set rows [expr { round($height_target / $row_height) }]
  set sites [expr { round($core_target / ($rows * $row_height) / $site_width) }]
}
set core_height [expr { $rows * $row_height }]
set core_width [expr { $sites * $site_width }]

set margin $::env(CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

# RECORD

set start [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
set report [open $::env(REPORTS_DIR)/2_1_outline.txt w]
foreach {label value} [list \
  "cell area after scan swap (um2)" [format %.2f $cell_area] \
  "flops to swap" $scan_flops \
  "macro area (um2)" [format %.2f $macro_area] \
  "core (um)" [format "%.3f x %.3f" $core_width $core_height] \
  "die (um)" [format "%.3f x %.3f" $die_width $die_height] \
  "rows" $rows \
  "aspect (width / height)" [format %.3f [expr { $core_width / $core_height }]] \
  "starting utilization (%)" [format %.2f $start]] {
  puts $report [format "%-34s %s" $label $value]
  puts [format "%-34s %s" $label $value]
}
close $report
