source [file dirname [info script]]/timing_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Early and late arrival of a rising edge at a pin, launched by the rising
# edge of the clock named, or nothing where none arrives.
proc arrivals { pin scene { clock "" } } {
  if { $clock == "" } {
    set clock "\\S+"
  }
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return [list $early $late]
  }
  return ""
}

# Midway between early and late arrival of the rising clock edge.
proc rising_arrival { pin scene { clock "" } } {
  if { $clock == "" } {
    set clock $::env(MACRO_CLOCK)
  }
  set times [arrivals $pin $scene $clock]
  if { $times == "" } {
    return ""
  }
  return [expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 }]
}

proc mean_register_arrival { clock scene } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set time [rising_arrival $pin $scene $clock]
    if { $time != "" } {
      set sum [expr { $sum + $time }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

# Puts a buffer between a net and the loads given, beside the first load.
proc insert_ahead { name master net loads } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # The net takes a name of its own: a netlist reader refuses a cell and a
  # wire of one name.
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [[lindex $loads 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc sta_pin { iterm } {
  return [get_pins [string map {\\ \\\\} [$iterm getName]]]
}

# The macro clock pins that a pin taken off the tree clocks: itself, or the
# macro pin behind a macro clock gate (flow/cts.tcl).
proc macro_pins_of { iterm } {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    return [list $iterm]
  }
  set pins {}
  foreach output [[$iterm getInst] getITerms] {
    if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
      foreach load [[$output getNet] getITerms] {
        if { [[[$load getInst] getMaster] isBlock] } {
          lappend pins $load
        }
      }
    }
  }
  return $pins
}

# MACRO CLOCK GROUPS
# Clock pins that lie close together, such as those that face a bank
# pair's channel, share one buffer.

set groups {}
foreach iterm $::macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set placed 0
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    lassign [lindex $groups $index] members gx gy
    if { abs($x - $gx) + abs($y - $gy) <= $::env(MACRO_CLOCK_SPAN) * $dbu } {
      lappend members $iterm
      set count [llength $members]
      lset groups $index [list $members \
        [expr { ($gx * ($count - 1) + $x) / $count }] [expr { ($gy * ($count - 1) + $y) / $count }]]
      set placed 1
      break
    }
  }
  if { !$placed } {
    lappend groups [list [list $iterm] $x $y]
  }
}

# REGISTER TREE DELAY
# Behind a macro clock gate, the gate's delay and the wire from an early
# tap take most of the register tree's depth, so the macros would lead their
# registers by too little. MACRO_CLOCK_ROOT_DELAY buffers between the root
# net and the rest of the tree delay every register alike; the macro gates
# then hang on the root net ahead of them.

set root_delay 0
if { [info exists ::env(MACRO_CLOCK_ROOT_DELAY)] } {
  set root_delay $::env(MACRO_CLOCK_ROOT_DELAY)
}
if { $root_delay > 0 } {
  set port_loads [lmap iterm [[$block findNet $::env(MACRO_CLOCK)] getITerms] {
    expr { [$iterm isInputSignal] ? $iterm : [continue] }
  }]
  if { [llength $port_loads] != 1 } {
    utl::error FLW 973 "$::env(MACRO_CLOCK) drives [llength $port_loads] cells, not one root buffer."
  }
  set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  for { set count 0 } { $count < $root_delay } { incr count } {
    set loads [lmap iterm [$root getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    set buffer [insert_ahead $::env(MACRO_CLOCK)_root_delay_$count $::env(MACRO_CLOCK_ROOT_BUFFER) $root $loads]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    lassign [[[lindex $port_loads 0] getInst] getLocation] x y
    $buffer setLocation $x $y
  }
  set_dont_touch [get_cells $::env(MACRO_CLOCK)_root_delay_*]
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 974 "$root_delay buffers delay the register tree of $::env(MACRO_CLOCK) behind [$root getName]."
}

# TAPS
# Nets of the register tree ahead of any clock gate, with the rising edge
# of the clock and its arrival at the driver.

set taps {}
set pending [list [$block findNet $::env(MACRO_CLOCK)]]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
      set slow [rising_arrival [sta_pin $iterm] slow]
      set fast [rising_arrival [sta_pin $iterm] fast]
      if { $slow != "" && $fast != "" } {
        lappend taps [list $net $x $y $slow $fast]
      }
    } elseif { [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# INPUT REGISTERS
# Mean clock arrival of the registers that drive each group's macros.

set registers_fast {}
foreach group $groups {
  set inputs {}
  foreach iterm [concat {*}[lmap member [lindex $group 0] { macro_pins_of $member }]] {
    foreach input [[$iterm getInst] getITerms] {
      set net [$input getNet]
      if { [$input isInputSignal] && $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        lappend inputs [sta_pin $input]
      }
    }
  }
  set sum 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
    if { [llength $clock_pin] == 1 && [set fast [rising_arrival $clock_pin fast]] != "" } {
      set sum [expr { $sum + $fast }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 962 "No input register found for the macros at [[lindex $group 0 0] getName]."
  }
  lappend registers_fast [expr { $sum / $count }]
}

# MACRO CLOCK BUFFERS
# Each group gets a buffer between its pins. Of the taps within
# MACRO_CLOCK_REACH, the earliest few are tried, and the one that clocks
# the group earliest at the fast corner, its wire included, stays. The
# macros' inputs ask about 50 ps of hold, which the lead over their input
# registers gives in place of several hold buffers on each pin. Their
# setup has most of a period to spare, and their read paths gain the lead.
# Behind a macro clock gate, the arrival is the macro pin's, so that the
# gate's delay counts in the choice.

proc group_arrival { members } {
  estimate_parasitics -placement
  set latest 0.0
  foreach iterm [concat {*}[lmap member $members { macro_pins_of $member }]] {
    set latest [expr { max($latest, [rising_arrival [sta_pin $iterm] fast]) }]
  }
  return $latest
}

set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set buffer_at_tap [expr { [info exists ::env(MACRO_CLOCK_BUFFER_AT_TAP)] && $::env(MACRO_CLOCK_BUFFER_AT_TAP) }]
set reach [expr { $::env(MACRO_CLOCK_REACH) * $dbu }]
set chosen {}
set index 0
foreach group $groups {
  lassign $group members gx gy
  set near {}
  foreach tap $taps {
    lassign $tap net x y slow fast
    if { abs($x - $gx) + abs($y - $gy) <= $reach } {
      lappend near $tap
    }
  }
  if { [llength $near] == 0 } {
    utl::error FLW 963 "No tap of $::env(MACRO_CLOCK) lies within $::env(MACRO_CLOCK_REACH) um of [[lindex $members 0] getName]."
  }

  # Buffer and net take different names: a netlist reader refuses a cell
  # and a wire of one name.
  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $members {
    $iterm connect $net
  }
  $buffer setLocation [expr { round($gx) }] [expr { round($gy) }]
  $buffer setPlacementStatus PLACED

  # A buffer at the tap drives a long wire to its group with a sharp edge.
  set best ""
  foreach tap [lrange [lsort -real -index 4 $near] 0 [expr { $::env(MACRO_CLOCK_TRIALS) - 1 }]] {
    if { $buffer_at_tap } {
      $buffer setLocation [expr { round([lindex $tap 1]) }] [expr { round([lindex $tap 2]) }]
    }
    [$buffer findITerm A] connect [lindex $tap 0]
    set arrival [group_arrival $members]
    if { $best == "" || $arrival < [lindex $best 1] } {
      set best [list $tap $arrival]
    }
    [$buffer findITerm A] disconnect
  }
  if { $buffer_at_tap } {
    $buffer setLocation [expr { round([lindex $best 0 1]) }] [expr { round([lindex $best 0 2]) }]
  }
  [$buffer findITerm A] connect [lindex $best 0 0]
  lappend chosen [lindex $best 0]
  incr index
}
set_dont_touch [get_cells macro_clock_buffer_*]
set_dont_touch [get_nets macro_clock_*]
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# Arrival at each macro clock pin against its input registers.
set record [open $::env(REPORTS_DIR)/4_macro_clocks.txt w]
puts $record [format "%-52s %-24s %8s %8s %8s %8s" pin tap "tap FF" SS FF "lead FF"]
foreach group $groups registers $registers_fast tap $chosen {
  foreach iterm [concat {*}[lmap member [lindex $group 0] { macro_pins_of $member }]] {
    set pin [sta_pin $iterm]
    set fast [rising_arrival $pin fast]
    set lead [expr { $registers - $fast }]
    puts $record [format "%-52s %-24s %8.1f %8.1f %8.1f %8.1f" [$iterm getName] [[lindex $tap 0] getName] \
      [lindex $tap 4] [rising_arrival $pin slow] $fast $lead]
    if { $lead < $::env(MACRO_CLOCK_LEAD) } {
      utl::warn FLW 964 [format "%s leads its input registers by %.1f ps at the fast corner." [$iterm getName] $lead]
    }
  }
}
close $record

# CLOCK BALANCE
# Scan shift runs both clocks in phase, and its chains and synchronizers
# cross between them. The APB tree, far shallower than the core tree, gets
# buffers at its root until its registers' mean arrival at the slow corner
# comes within CLOCK_BALANCE_TOLERANCE of the core's. Functional paths
# between the clocks are bounded without latency, so they lose nothing.

lassign $::env(CLOCK_BALANCE) delayed reference
set target [expr { [mean_register_arrival $reference slow] - $::env(CLOCK_BALANCE_TOLERANCE) }]
set root [[$block findBTerm [get_name [get_ports $delayed]]] getNet]
set count 0
while { [set mean [mean_register_arrival $delayed slow]] < $target } {
  if { $count == $::env(CLOCK_BALANCE_LIMIT) } {
    utl::error FLW 965 [format "%d buffers leave %s %.1f ps short of %s." $count $delayed [expr { $target - $mean }] $reference]
  }
  set loads [lsearch -all -inline -not [lmap iterm [$root getITerms] { expr { [$iterm isInputSignal] ? $iterm : "" } }] {}]
  set buffer [insert_ahead ${delayed}_balance_$count $::env(CLOCK_DELAY_BUFFER) $root $loads]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  incr count
  estimate_parasitics -placement
}
utl::info FLW 966 [format "%d buffers at the root of %s: mean arrival %.1f ps at the slow corner, %s %.1f ps." \
  $count $delayed $mean $reference [expr { $target + $::env(CLOCK_BALANCE_TOLERANCE) }]]
if { $count > 0 } {
  set_dont_touch [get_cells ${delayed}_balance_*]
  detailed_placement
  estimate_parasitics -placement
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree stands.

set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The functional constraints hold scan_en at 0. Freed for the rest of the
# flow, it gets a buffer tree, and the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# Scan shift times the two clocks as one, so the flow repairs hold between
# them too, which the functional constraints drop.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESET REMOVAL
# Scan shift keeps the timing from the reset pins, which the functional
# constraints drop, so the release at the synchronizers' clear pins is
# timed against their clock. The reset pins are constrained at the mean
# arrival of that clock, and buffers ahead of each clear pin hold the
# release RESET_REMOVAL_LEAD behind the flop's clock at the slow corner.
# The lead covers the removal time, the uncertainty, and the derates on
# both clock paths. The repairs that follow would take the buffers out.

proc late_data_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if { [regexp { r \S+:([-0-9.]+)} $text -> late] } {
    return $late
  }
  return ""
}

estimate_parasitics -placement
set means [dict create]
foreach pin [get_pins -hierarchical */$::env(RESET_CLEAR_PIN)] {
  set iterm [$block findITerm [get_full_name $pin]]
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $clock_pin]
  if { ![regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock_name clock] } {
    utl::error FLW 967 "No clock arrives at [get_full_name $clock_pin]."
  }
  if { ![dict exists $means $clock_name] } {
    dict set means $clock_name [mean_register_arrival $clock_name slow]
  }
  set name [string map {. _ / _ \\ {} [ _ ] _ $ _} [get_full_name $pin]]
  set count 0
  while { [set release [expr { [dict get $means $clock_name] + [late_data_arrival $pin] }]] \
            < $clock + $::env(RESET_REMOVAL_LEAD) } {
    if { $count == $::env(RESET_DELAY_LIMIT) } {
      utl::error FLW 968 "$count buffers leave the release at [get_full_name $pin] short."
    }
    set loads [list [expr { $count == 0 ? $iterm : [[$block findInst ${name}_delay_[expr { $count - 1 }]] findITerm A] }]]
    insert_ahead ${name}_delay_$count $::env(RESET_DELAY_BUFFER) [[lindex $loads 0] getNet] $loads
    incr count
    estimate_parasitics -placement
  }
  utl::info FLW 969 [format "%d buffers ahead of %s: release %.1f ps, clock %.1f ps at the slow corner." \
    $count [get_full_name $pin] $release $clock]
  if { $count > 0 } {
    set_dont_touch [get_cells ${name}_delay_*]
  }
}
detailed_placement

# REPAIR

estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing $::env(REPORTS_DIR)/4_timing.txt
