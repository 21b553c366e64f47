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
read_sdc $::env(SKEW_SDC)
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
  puts "clock skew: $failures failed"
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
  return [expr { [$path arrival] * 1e12 }]
}

proc spread { pins } {
  set values [lmap pin $pins { arrival $pin }]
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

foreach clock {clk pclk} {
  set registers [all_registers -clock_pins -clock $clock]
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

# BANKS
# Each bank is clocked ahead of the registers that drive its pins, so that
# it samples before their new data arrive.

set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
verdict bank_count [expr { [llength $banks] == 8 }] "[llength $banks] banks"
foreach bank $banks {
  set bank_clock [cell_clocks $bank clk]
  set bank_inputs [get_pins -of_objects $bank -filter "direction == input"]

  # The bank itself is among the startpoints of its own pins.
  set pin_registers [lmap pin [register_clocks [get_fanin -to $bank_inputs -startpoints_only -flat] clk] {
    expr { [get_property [get_cells -of_objects $pin] is_memory] ? [continue] : $pin }
  }]
  if { [llength $bank_clock] != 1 || [llength $pin_registers] == 0 } {
    verdict bank_lead 0 "[get_full_name $bank]: [llength $bank_clock] clock pins, [llength $pin_registers] pin registers"
    continue
  }
  set bank_arrival [arrival [lindex $bank_clock 0]]
  lassign [spread $pin_registers] low mean high
  set lead [expr { $low - $bank_arrival }]
  verdict bank_lead [expr { $lead >= $::env(SKEW_BANK_LEAD) }] \
    [format "%s: clock at %.1f ps, its %d pin registers at %.1f to %.1f, %.1f ps ahead, at least %s wanted" \
      [get_full_name $bank] $bank_arrival [llength $pin_registers] $low $high $lead $::env(SKEW_BANK_LEAD)]
}

finish
