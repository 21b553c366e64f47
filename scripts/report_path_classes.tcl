set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set out $::env(PATHS_OUT)
set stem $out/${mode}_$corner
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

# LAYOUT, LIBERTY AND PARASITICS
# The corner's own Liberty alone, with the macros' from the same list.

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
if { [file extension $::env(PATHS_LAYOUT)] == ".odb" } {
  read_db $::env(PATHS_LAYOUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(PATHS_LAYOUT)
}

# A placed design, named by PATHS_SPEF = placement, has no tree and no
# extraction: its clocks stay ideal and its wires are estimated.
set placed [expr { $::env(PATHS_SPEF) == "placement" }]
proc read_parasitics { } {
  if { $::placed } {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::env(PATHS_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The port budgets ask for the routed tree's mean arrival, so the SDC is
# sourced after the parasitics. Its set_load then reaches the timer only
# once the SPEF is read again.

set ::clock_tree_built [expr { !$placed }]
source $::env(PATHS_SDC)
if { !$placed } {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_parasitics

# CLASSES
# Each class names the modes where it has setup and hold paths, and its
# -from, -through and -to lists, each a kind (pins, cells, ports, clocks,
# or registers by their clock) and its patterns. Every pattern must match.
# Paths into SI pins are the scan chains, kept apart from the datapath
# classes, whose ends are D pins. The functional mode drops hold and
# removal on the crossings and from the reset pins, and gates the scan
# outputs off. In shift the reset synchronizers are passed by.

set banks u_texel_store.g_bank*.u_bank.u_ram
set queue u_vertex_queue.u_ram_*.u_ram
set classes [list \
  [list name edge_canonicalizer to "pins u_edge_canon.*/D" cells 1] \
  [list name weight_generator to "pins u_weight_gen.*/D" cells 1] \
  [list name address_generator to "pins u_addr_gen.*/D" cells 1] \
  [list name bank_read through "pins $banks/rd_out*" to "pins g_lane*.u_row_lane.texel*/D" cells 1] \
  [list name lane_products to "pins g_lane*.u_row_lane.partial*/D" cells 1] \
  [list name lane_sum from "cells g_lane*.u_row_lane.partial*" to "pins g_lane*.u_row_lane.row*/D" cells 1] \
  [list name vertical_products to "pins u_vert_filter.partial*/D" cells 1] \
  [list name vertical_sum from "cells u_vert_filter.partial*" to "pins u_vert_filter.pair*/D" cells 1] \
  [list name vertical_round from "cells u_vert_filter.pair*" to "pins u_vert_filter.height*/D" cells 1] \
  [list name fill_to_banks to "pins $banks/wd_in*"] \
  [list name queue_read through "pins $queue/rdata_out*"] \
  [list name vertex_in from "ports vtx_valid vtx_data*"] \
  [list name vertex_out to "ports vtx_ready"] \
  [list name descriptor_in from "ports desc_valid desc_last desc_data*"] \
  [list name descriptor_out to "ports desc_ready"] \
  [list name fill_request_out to "ports fill_req_valid fill_req_data*"] \
  [list name fill_request_in from "ports fill_req_ready"] \
  [list name fill_response_in from "ports fill_rsp_valid fill_rsp_data*"] \
  [list name fill_response_out to "ports fill_rsp_ready"] \
  [list name result_out to "ports res_valid res_data*"] \
  [list name result_in from "ports res_ready"] \
  [list name apb_in from "ports apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*"] \
  [list name apb_out to "ports apb_prdata* apb_pready apb_pslverr"] \
  [list name control_in from "ports scan_in* scan_en rst_n presetn"] \
  [list name control_out to "ports scan_out*" setup shift hold shift] \
  [list name crossing_to_pclk from "registers clk" to "clocks pclk" hold shift] \
  [list name crossing_to_clk from "registers pclk" to "clocks clk" hold shift] \
  [list name reset_clear to "pins u_core_reset.stage*/RESETN u_apb_reset.stage*/RESETN" hold shift] \
  [list name reset_release from "cells u_core_reset.stage2* u_apb_reset.stage2*" setup func hold func] \
  [list name scan_chain to "pins */SI"] \
]
# An extra class with a built-in class's name takes that class's place, for
# a level whose RTL has moved the class's registers.
if { [info exists ::env(PATHS_EXTRA_CLASS)] } {
  foreach class [split $::env(PATHS_EXTRA_CLASS) "|"] {
    set class [string trim $class]
    if { $class == "" } {
      continue
    }
    set name [dict get $class name]
    set index [lsearch -exact [lmap known $classes { dict get $known name }] $name]
    if { $index >= 0 } {
      puts "INFO $name: the level's class replaces the built-in one"
      lset classes $index $class
    } else {
      lappend classes $class
    }
  }
}

set failures 0
proc failed { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc objects { class kind patterns } {
  set found {}
  foreach pattern $patterns {
    if { $kind == "registers" } {
      set matched [all_registers -clock_pins -clock [get_clocks $pattern]]
    } else {
      set matched [get_$kind $pattern]
    }
    if { [llength $matched] == 0 } {
      failed "$class: $kind $pattern matches nothing"
      return {}
    }
    lappend found {*}$matched
  }
  return $found
}

# PATH BREAKDOWN
# Times in ps. A path's points begin at the launching pin's output, so the
# launch clock is read at the clock pin with an arc to that output.

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

proc launch_clock { pin side } {
  foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock"] {
    if { [llength [get_timing_edges -from $clock_pin -to $pin]] > 0 } {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $side]
      return [ps [$path arrival]]
    }
  }
  error "no clock pin drives [get_full_name $pin]"
}

proc breakdown { end side } {
  set points [$end points]
  set first [[lindex $points 0] pin]
  set first_arrival [ps [[lindex $points 0] arrival]]
  if { [$first is_top_level_port] } {
    set launch 0.0
    set clock_to_out 0.0
    set input $first_arrival
  } else {
    set launch [launch_clock $first $side]
    # A maximum delay that ignores clock latency starts the data at 0.
    if { [$end is_path_delay] && $first_arrival < $launch } {
      set launch 0.0
    }
    set clock_to_out [expr { $first_arrival - $launch }]
    set input 0.0
  }
  set logic 0.0
  set wire 0.0
  set levels 0
  set widest {"" 0.0}
  set previous $first_arrival
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set arrival [ps [$point arrival]]
    set step [expr { $arrival - $previous }]
    set previous $arrival
    if { ![$pin is_top_level_port] && [get_property $pin direction] == "output" } {
      set logic [expr { $logic + $step }]
      incr levels
      if { $step > [lindex $widest 1] } {
        set widest [list "[get_full_name [$pin instance]] ([get_property [$pin instance] ref_name])" $step]
      }
    } else {
      set wire [expr { $wire + $step }]
    }
  }

  set capture [ps [$end target_clk_delay]]
  set margin [ps [$end margin]]
  set required [ps [$end data_required_time]]
  set target [ps [$end target_clk_time]]
  if { $side == "max" } {
    set others [expr { $required - ($target + $capture - $margin) }]
  } else {
    set others [expr { $required - ($target + $capture + $margin) }]
  }
  set output [expr { [$end is_output_delay] ? $margin : 0.0 }]
  set library [expr { [$end is_output_delay] ? 0.0 : $margin }]
  # From a port, hold is judged against the input's own arrival, which its
  # zero minimum budget puts at the reference register's clock.
  if { [$end is_path_delay] } {
    set skew 0.0
  } elseif { [$first is_top_level_port] } {
    set skew [expr { $side == "min" ? $capture - $input : 0.0 }]
  } else {
    set skew [expr { $capture - $launch }]
  }

  # Binding stage: the largest part of the data path for setup, and of what
  # the data path must cover for hold.
  if { $side == "max" } {
    set parts [list "clock to output" $clock_to_out logic $logic wire $wire \
      "input budget" $input "output budget" $output]
  } else {
    set parts [list "capture skew" $skew "hold time" $library uncertainty $others]
  }
  set binding [lindex [lsort -real -decreasing -stride 2 -index 1 $parts] 0]

  return [dict create launch $launch clock_to_out $clock_to_out input $input \
    logic $logic levels $levels wire $wire widest [lindex $widest 0] widest_ps [lindex $widest 1] \
    capture $capture skew $skew library $library output $output others $others binding $binding]
}

proc path_cells { ends } {
  set seen [dict create]
  foreach end $ends {
    foreach point [$end points] {
      set pin [$point pin]
      if { [$pin is_top_level_port] } {
        continue
      }
      set cell [get_property [$pin instance] ref_name]
      if { ![regexp {_ASAP7_} $cell] } {
        continue
      }
      dict set seen [get_full_name [$pin instance]] $cell
    }
  }
  set slvt 0
  dict for {name cell} $seen {
    if { [string match *_SL $cell] } {
      incr slvt
    }
  }
  return [list [dict size $seen] $slvt]
}

# REPORTS
# The worst 100 ends of each class, one path each, and the worst five in
# full beside the table.

set table [open $stem.tsv w]
puts $table [join {class mode corner check slack start end role paths levels launch clock_to_out \
  input logic wire capture skew library output others binding widest widest_ps cells slvt} \t]
set report $stem.rpt
file delete $report

foreach class $classes {
  set name [dict get $class name]
  set modes [expr { [dict exists $class $check] ? [dict get $class $check] : {func shift} }]
  if { [lsearch -exact $modes $mode] < 0 } {
    puts "INFO $name: no $check paths in $mode by the constraints, not reported"
    continue
  }

  set options {}
  set usable 1
  foreach key {from through to} {
    if { [dict exists $class $key] } {
      set kinds [dict get $class $key]
      set found [objects $name [lindex $kinds 0] [lrange $kinds 1 end]]
      if { [llength $found] == 0 } {
        set usable 0
      }
      lappend options -$key $found
    }
  }
  if { !$usable } {
    continue
  }

  set ends [find_timing_paths -path_delay $side {*}$options -group_path_count 100 -endpoint_path_count 1]
  set ends [lsort -real -command {apply {{a b} {
    expr { [$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] }
  }}} $ends]
  set ends [lrange $ends 0 99]
  if { [llength $ends] == 0 } {
    failed "$name: no $check path in $mode at the $corner corner"
    continue
  }

  set worst [lindex $ends 0]
  set parts [breakdown $worst $side]
  set cells {"" ""}
  if { [dict exists $class cells] } {
    set cells [path_cells $ends]
  }
  set row [list $name $mode $corner $check [format %.1f [ps [$worst slack]]] \
    [get_full_name [[lindex [$worst points] 0] pin]] [get_full_name [$worst pin]] [$worst check_role] [llength $ends]]
  lappend row [dict get $parts levels]
  foreach key {launch clock_to_out input logic wire capture skew library output others} {
    lappend row [format %.1f [dict get $parts $key]]
  }
  lappend row [dict get $parts binding] [dict get $parts widest] [format %.1f [dict get $parts widest_ps]] {*}$cells
  puts $table [join $row \t]
  puts [format "CLASS %-18s %s %s %s %8.1f ps  %s -> %s (%s)" $name $mode $corner $check \
    [ps [$worst slack]] [lindex $row 5] [lindex $row 6] [dict get $parts binding]]

  with_output_to_variable text {
    report_checks -path_delay $side {*}$options -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  }
  if { ![regexp {slack \((MET|VIOLATED)\)} $text] } {
    failed "$name: report_checks gave no path"
  }
  set file [open $report a]
  puts $file "CLASS $name\n$text"
  close $file
}
close $table

# OVERALL

set setup [ps [sta::worst_slack_cmd max]]
set hold [ps [sta::worst_slack_cmd min]]
puts [format "WORST %s %s setup %.2f ps hold %.2f ps" $mode $corner $setup $hold]
set summary [open $stem.worst w]
puts $summary [format "%s\t%s\t%.2f\t%.2f" $mode $corner $setup $hold]
close $summary

puts "path classes $mode $corner: $failures failed"
exit [expr { $failures > 0 }]
