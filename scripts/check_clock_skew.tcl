if { [file extension $::env(SKEW_LAYOUT)] == ".odb" } {
  read_db $::env(SKEW_LAYOUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(SKEW_LAYOUT)
}

set corner $::env(SKEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set mode $::env(SKEW_MODE)
read_sdc $::env(SKEW_[string toupper $mode]_SDC)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set failures 0

proc verdict { item passed detail } {
  global failures
  puts "[expr { $passed ? "PASS" : "FAIL" }] $item: $detail"
  if { !$passed } {
    incr failures
  }
}

proc finish {} {
  global failures
  puts "clock skew, $::env(SKEW_MODE) mode at the $::env(SKEW_CORNER) corner: $failures failed"
  exit [expr { $failures > 0 }]
}

# TREE
# Traced from each clock port through buffers, inverters and clock gates.
# A tree leaves the port to buffers alone and no net of it very wide.

proc repeater { master } {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc port_loads { port } {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if { [$iterm isInputSignal] && ![repeater [[$iterm getInst] getMaster]] } {
      lappend loads [[$iterm getInst] getName]
    }
  }
  return $loads
}

proc widest_clock_net { port } {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen [dict create]
  set widest {"" 0}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if { [repeater $master] || [string match ICG* [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if { $loads > [lindex $widest 1] } {
      set widest [list [$net getName] $loads]
    }
  }
  return $widest
}

set tree_built 1
foreach port {clk pclk} {
  lassign [widest_clock_net $port] net loads
  set direct [port_loads $port]
  set built [expr { $loads > 0 && $loads <= $::env(SKEW_FANOUT) && [llength $direct] == 0 }]
  verdict tree $built "$port: widest clock net $net drives $loads pins, at most $::env(SKEW_FANOUT) in a tree;\
 the port drives [llength $direct] cells other than buffers [lrange $direct 0 2]"
  set tree_built [expr { $tree_built && $built }]
}
if { !$tree_built } {
  puts "no clock tree in $::env(SKEW_LAYOUT), nothing measured"
  finish
}

# PARASITICS
# A routed layout is extracted, a placed one estimated. Timing sees the
# extraction only once it is read back as SPEF.

set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
set_propagated_clock [all_clocks]
if { $routed } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(SKEW_WORK)/$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ARRIVALS
# Late arrivals at the clock pins, in ps, at this corner alone.

proc arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path == "NULL" } {
    return ""
  }
  return [expr { [$path arrival] * 1e12 }]
}

proc spread { pins } {
  set values {}
  foreach pin $pins {
    set value [arrival $pin]
    if { $value == "" } {
      error "no clock arrives at [get_full_name $pin]"
    }
    lappend values $value
  }
  set values [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

proc register_clocks { pins clock } {
  set result {}
  foreach pin $pins {
    if { [get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] == $clock } {
      lappend result $pin
    }
  }
  return $result
}

proc cell_clocks { cells clock } {
  return [register_clocks [get_pins -of_objects $cells] $clock]
}

proc interface_ports { ports } {
  return [lmap port $ports {
    expr { [regexp {^(clk|pclk|rst_n|presetn|test_mode|scan_en|scan_in.*|scan_out.*)$} [get_name $port]] ? [continue] : $port }
  }]
}

set inputs [interface_ports [all_inputs]]
set outputs [interface_ports [all_outputs]]
set port_cells [concat \
  [get_cells -of_objects [get_fanout -from $inputs -endpoints_only -flat]] \
  [get_cells -of_objects [get_fanin -to $outputs -startpoints_only -flat]]]

# A clock pin that the clock can't reach in this mode, such as that of a
# macro behind a gate held shut by case analysis, fails here and is left
# out of the figures.
foreach clock {clk pclk} {
  set registers {}
  set unclocked {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [arrival $pin] == "" } {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend registers $pin
    }
  }
  if { [llength $unclocked] > 0 } {
    verdict arrivals 0 "$clock: no arrival at [llength $unclocked] register clock pins [lrange $unclocked 0 2]"
  }
  set port_registers [cell_clocks $port_cells $clock]
  if { [llength $registers] == 0 || [llength $port_registers] == 0 } {
    verdict arrivals 0 "$clock: [llength $registers] registers, [llength $port_registers] port registers found"
    continue
  }
  lassign [spread $registers] low mean high
  puts [format "INFO %s insertion: %d register clock pins, %.1f to %.1f ps, mean %.1f, skew %.1f" \
    $clock [llength $registers] $low $high $mean [expr { $high - $low }]]
  lassign [spread $port_registers] port_low port_mean port_high
  puts [format "INFO %s port registers: %d, %.1f to %.1f ps, mean %.1f, skew %.1f, %+.1f to %+.1f from the mean of all" \
    $clock [llength $port_registers] $port_low $port_high $port_mean [expr { $port_high - $port_low }] \
    [expr { $port_low - $mean }] [expr { $port_high - $mean }]]
}

# MACROS
# Each macro clock pin is clocked ahead of the registers that drive the
# macro pins held against it, so that the macro samples before their new
# data arrive. The clock pins and the pins held against each come from the
# hold checks of the macro's Liberty, not from the clocks that reach it, so
# that a clock pin that no clock reaches is still judged.

# The bar holds at the fast corner, where hold is tightest. At the slow
# corner the lead is larger, and the macros need only be ahead.
if { ![string is double -strict $::env(SKEW_LEAD_BAR)] } {
  verdict lead_bar 0 "the bar '$::env(SKEW_LEAD_BAR)' is not a number of ps"
  finish
}
set bar [expr { $corner == "fast" ? $::env(SKEW_LEAD_BAR) : 0 }]
puts "INFO $mode mode ([file tail $::env(SKEW_[string toupper $mode]_SDC)]) at the $corner corner, lead bar $bar ps"

# The level's macros come from the flow's MACRO_NAMES.
set macro_names {fakeram_256x64 fakeregfile_128x64}
if { [info exists ::env(MACRO_NAMES)] } {
  set macro_names $::env(MACRO_NAMES)
}
if { [llength $macro_names] == 0 } {
  verdict macro_names 0 "MACRO_NAMES is empty"
}
set macros {}
foreach name $macro_names {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $name"]
  if { [llength $cells] == 0 } {
    verdict macro_names 0 "no instance of $name"
  }
  lappend macros {*}$cells
}
set clock_pins {}
set held_pins [dict create]
foreach macro $macros {
  foreach edge [get_timing_edges -of_objects $macro] {
    if { [$edge role] != "hold" } {
      continue
    }
    set name [get_full_name [$edge from_pin]]
    if { ![dict exists $held_pins $name] } {
      lappend clock_pins [$edge from_pin]
    }
    dict lappend held_pins $name [$edge to_pin]
  }
}
verdict macro_count [expr { [llength $macros] == 10 && [llength $clock_pins] == 12 }] \
  "[llength $macros] macros with [llength $clock_pins] clock pins, 8 banks and 2 register files with 12 wanted"

# Each pin is timed as the mode's SDC leaves it, with no case analysis
# removed. The timer stops the clock at a gate held shut, ENA and SE both
# at 0, but passes it at a gate held open, so a pin with no arrival fails.
foreach clock_pin $clock_pins {
  set name [get_full_name $clock_pin]
  set clocks [get_property $clock_pin clocks]
  set clock_arrival [arrival $clock_pin]
  if { [llength $clocks] == 0 || $clock_arrival == "" } {
    verdict macro_lead 0 "$name: no clock arrives in $mode mode"
    continue
  }
  if { [llength $clocks] > 1 } {
    verdict macro_lead 0 "$name: [llength $clocks] clocks arrive, [lmap clock $clocks { get_name $clock }]"
    continue
  }
  set clock [get_name $clocks]

  # The macro itself is among the startpoints of its own pins.
  set held [lsort -unique [dict get $held_pins $name]]
  set pin_registers [lmap pin [register_clocks [get_fanin -to $held -startpoints_only -flat] $clock] {
    expr { [get_property [get_cells -of_objects $pin] is_memory] ? [continue] : $pin }
  }]
  if { [llength $pin_registers] == 0 } {
    verdict macro_lead 0 "$name: clock $clock at [format %.1f $clock_arrival] ps, no pin registers on $clock\
 among the startpoints of its [llength $held] pins"
    continue
  }
  lassign [spread $pin_registers] low mean high
  set lead [expr { $low - $clock_arrival }]
  verdict macro_lead [expr { $lead >= $bar }] \
    [format "%s: clock at %.1f ps, its %d pin registers at %.1f to %.1f ps, lead %.1f ps, bar %s ps" \
      $name $clock_arrival [llength $pin_registers] $low $high $lead $bar]
}

finish
