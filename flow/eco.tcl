source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/timing_report.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
read_sdc $::env(ECO_SOURCE)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The layout check's own extraction where it is given, else the flow's.

proc read_parasitics { } {
  if { [info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) != "" } {
    foreach { corner file } $::env(ECO_SPEF) {
      read_spef -corner $corner $file
    }
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco.spef
    foreach scene [sta::scenes] {
      read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_4_eco.spef
    }
  }
}
read_parasitics

# PORT BUDGETS
# The written SDC holds the port budgets as the tree's estimate set them
# after CTS. Sourced again with the routed tree's arrivals, they are the ones
# sign-off computes: in run W5 the written SDC gave fill_rsp_data[9] 7.6 ps
# of hold slack at the fast corner, and the SDC sourced again 1.8 ps, against
# sign-off's 1.0 ps.
set ::clock_tree_built 1
source $::env(FUNC_SDC)

report_stage_timing $::env(REPORTS_DIR)/5_4_eco_before.txt

# REPAIR
# A setup miss, or hold slack under its margin, starts a repair, which then
# aims at the margins. Only new and resized cells move: the others are
# locked while the rows are legalized. Moved and new nets are routed again
# from the incremental global route.

# SCAN SHIFT
# The functional constraints hold scan_en at 0 and drop hold between the
# clocks. With ECO_SHIFT_HOLD set, both are freed as the tree stage frees
# them, so that the repair also sees the shift paths. scan_en then takes
# the shift mode's least input delay, without which its paths go untimed.

if { [info exists ::env(ECO_SHIFT_HOLD)] && $::env(ECO_SHIFT_HOLD) } {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
  unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# A setup slack under ECO_SETUP_FLOOR (0 unless set) counts as a miss.
set setup_floor 0
if { [info exists ::env(ECO_SETUP_FLOOR)] } {
  set setup_floor $::env(ECO_SETUP_FLOOR)
}

set hold [worst_slack -min]
set setup [worst_slack -max]
utl::info FLW 980 [format "Before the ECO: worst setup slack %.1f ps, worst hold slack %.1f ps." $setup $hold]
if { $hold < $::env(ECO_HOLD_MARGIN) || $setup < $setup_floor } {
  set block [ord::get_db_block]
  remove_fillers
  set standing {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      lappend standing [$inst getName]
    }
  }

  global_route -start_incremental
  if { $setup < $setup_floor } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence {size buffer}
  }
  # The router's settings may give the hold repair options of their own
  # (ROUTER_SETTINGS_TCL), which keep it to the ends under the margin.
  set hold_options {}
  if { [info exists ::env(ROUTER_SETTINGS_TCL)] } {
    source $::env(ROUTER_SETTINGS_TCL)
    if { [info exists ::eco_hold_repair_options] } {
      set hold_options $::eco_hold_repair_options
    }
  }
  # With ECO_HOLD_SETUP_MARGIN set, the hold repair keeps that much setup
  # slack on the paths it pads.
  if { [info exists ::env(ECO_HOLD_SETUP_MARGIN)] && $::env(ECO_HOLD_SETUP_MARGIN) != "" } {
    lappend hold_options -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_options
  foreach name $standing {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach name $standing {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  read_parasitics
}
report_stage_timing $::env(REPORTS_DIR)/5_4_eco_after.txt

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
