source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/../../flow/timing_report.tcl
read_db $::env(ECO1_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
source $::env(ECO1_CHANGES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# START CELLS
# Every cell of the release keeps its place. Their names and states are
# kept, so that only new and resized cells move in each legalization.

remove_fillers
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [$inst getPlacementStatus]
}
set start_cells $standing

proc lock_standing { } {
  foreach { name status } $::standing {
    set inst [$::block findInst $name]
    if { $inst != "NULL" && $status != "FIRM" && $status != "COVER" } {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_standing { } {
  foreach { name status } $::standing {
    set inst [$::block findInst $name]
    if { $inst != "NULL" } {
      $inst setPlacementStatus $status
    }
  }
}

global_route -start_incremental

# Register names keep synthesis' escaped brackets in the database.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [$::block findInst [db_name $name]]
  if { $inst == "NULL" } {
    utl::error FLW 1003 "No instance $name in the release."
  }
  return $inst
}

# NET REFERENCES
# new:NAME is made here, reg:INSTANCE:PIN is a register output of the
# release, pin:INSTANCE:PIN a gate output of the release whose logic the
# patched netlist repeats, and port:NAME is the net that a port drives,
# behind its input buffer where the flow gave it one.

proc master { name } {
  set found [$::db findMaster $name]
  if { $found == "NULL" } {
    utl::error FLW 1001 "No master $name."
  }
  return $found
}

proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 1002 "No port $name."
  }
  set net [$bterm getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : "" } }] {}]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc reference_net { reference } {
  regexp {^([a-z]+):(.*)$} $reference -> kind name
  switch $kind {
    new {
      set net [$::block findNet $name]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    reg - pin {
      regexp {^(.*):([A-Z]+)$} $name -> inst_name pin
      set inst [find_inst $inst_name]
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $::block "[db_name $inst_name]_eco1_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [port_net $name]
    }
  }
  utl::error FLW 1004 "Unknown net reference $reference."
}

# OLD CONES
# The cells behind each changed pin, up to registers, macros and ports, as
# candidates for removal once the pins take their new cones.

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_combinational { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![$master isSequential] && [$master getType] == "CORE"
                 && ![string match ICG* [$master getName]] && ![$inst isDoNotTouch] }]
}

set old_nets {}
foreach item $eco_rewire {
  lassign $item inst_name pin reference
  set inst [find_inst $inst_name]
  lappend old_nets [[$inst findITerm $pin] getNet]
}

# NEW CELLS AND FLOPS
# Flops outside the synchronizers become scan flops at once, with the
# SDFH twin of the synthesized flop.

set new_insts {}
foreach item $eco_cells {
  lassign $item name master_name connections
  set inst [odb::dbInst_create $block [master $master_name] $name]
  foreach { pin reference } $connections {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  lappend new_insts $inst
}

set new_flops {}
foreach item $eco_flops {
  lassign $item name master_name clock domain scan connections
  if { $scan } {
    if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt] } {
      utl::error FLW 1006 "No scan twin for $name ($master_name)."
    }
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $block [master $master_name] [db_name $name]]
  foreach { pin reference } $connections {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  lappend new_insts $inst
  lappend new_flops [list $inst $clock $domain $scan]
}

foreach item $eco_rewire {
  lassign $item inst_name pin reference
  set iterm [[find_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [reference_net $reference]
}
utl::info FLW 1010 "[llength $eco_cells] cone cells and [llength $eco_flops] flops added, [llength $eco_rewire] pins rewired."

# DEAD CELLS
# Cells of the old cones that no longer drive anything are removed, cone
# by cone back to the registers.

set removed {}
set pending $old_nets
while { [llength $pending] } {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if { [$net isSpecial] || [llength [$net getBTerms]] } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads } {
    continue
  }
  set driver [driver_of $net]
  if { $driver == "NULL" || ![is_combinational $driver] } {
    continue
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
  lappend removed [$driver getName] [[$driver getMaster] getName]
  odb::dbInst_destroy $driver
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
set record [open $::env(REPORTS_DIR)/5_4_eco1_removed.txt w]
foreach { name master_name } $removed {
  puts $record "$name $master_name"
}
close $record
utl::info FLW 1011 "[expr { [llength $removed] / 2 }] cells of the old cones removed."

# PLACEMENT
# Each new cell starts at the mean place of the pins that it connects to,
# found again a few times as its new neighbours move, and is then
# legalized with every start cell locked.

proc pin_location { iterm } {
  set inst [$iterm getInst]
  if { [dict exists $::positions [$inst getName]] } {
    return [dict get $::positions [$inst getName]]
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

set core [$block getCoreArea]
set positions [dict create]
foreach inst $new_insts {
  dict set positions [$inst getName] [list [expr { ([$core xMin] + [$core xMax]) / 2 }] \
    [expr { ([$core yMin] + [$core yMax]) / 2 }]]
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] == $inst } {
          continue
        }
        # A new cell counts from the second round on, once it has a place
        # of its own.
        if { $round == 0 && [lsearch -exact $new_insts [$other getInst]] >= 0 } {
          continue
        }
        lassign [pin_location $other] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
        set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
        incr count
      }
    }
    if { $count } {
      dict set positions [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  set x [expr { max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], round($x))) }]
  set y [expr { max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], round($y))) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set positions [dict create]

lock_standing
detailed_placement
release_standing

# TAPS ON BUFFER TREES
# A new cell that reads a net of the release which the release's repair
# split into a buffer tree reads it from the net of that tree whose driver
# lies nearest, through buffers and pairs of inverters alike, so that no
# long wire loads the tree's root.

proc tree_nets { net } {
  set found [list $net]
  set pending [list $net 0]
  while { [llength $pending] } {
    lassign [lrange $pending end-1 end] current inverted
    set pending [lrange $pending 0 end-2]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![dict exists $::standing [$inst getName]] } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { [regexp {^BUF} $master] } {
        set next_inverted $inverted
      } elseif { [regexp {^INV} $master] } {
        set next_inverted [expr { !$inverted }]
      } else {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend pending $output $next_inverted
      if { !$next_inverted } {
        lappend found $output
      }
    }
  }
  return $found
}

set retapped 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set driver [driver_of $net]
    if { $driver == "NULL" || ![dict exists $standing [$driver getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach candidate [tree_nets $net] {
      set found 0
      foreach pin [$candidate getITerms] {
        if { [$pin isOutputSignal] } {
          lassign [$pin getAvgXY] found dx dy
        }
      }
      if { !$found } {
        continue
      }
      set distance [expr { abs($dx - $x) + abs($dy - $y) }]
      if { $best == "" || $distance < $best } {
        set best $distance
        set chosen $candidate
      }
    }
    if { $best != "" && $chosen != $net } {
      $iterm disconnect
      $iterm connect $chosen
      incr retapped
    }
  }
}
utl::info FLW 1018 "$retapped inputs of new cells moved to a nearer net of a buffer tree."

# CLOCKS
# A new flop joins the leaf clock net of the nearest register of the release
# on the same clock, or of the register named, which shares its clock gate.

proc clock_root { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaf_nets [dict create clk {} pclk {}]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set root [clock_root $net]
  if { $root ni {clk pclk} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] == "CLK" } {
      lassign [$iterm getAvgXY] found x y
      dict lappend leaf_nets $root [list $net $x $y]
    }
  }
}

foreach item $new_flops {
  lassign $item inst clock domain scan
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  if { [regexp {^like:(.*)$} $clock -> sibling] } {
    set net [[[find_inst $sibling] findITerm CLK] getNet]
  } else {
    set port [lindex [split $clock :] 1]
    set best ""
    foreach candidate [dict get $leaf_nets $port] {
      lassign $candidate candidate_net cx cy
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best == "" || $distance < $best } {
        set best $distance
        set net $candidate_net
      }
    }
    if { $best == "" } {
      utl::error FLW 1012 "No leaf net of $port for [$inst getName]."
    }
  }
  [$inst findITerm CLK] connect $net
}

# SCAN
# A new scan flop goes into the chain of its clock just ahead of the
# nearest scan flop there, and takes that flop's scan enable.

set chain_of [dict create]
set record [open $::env(SCAN_RECORD)]
while { [gets $record line] >= 0 } {
  lassign $line chain position name
  dict set chain_of $name $chain
}
close $record
set pclk_chain [expr { $::env(SCAN_CHAINS) - 1 }]

set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [dict exists $chain_of [$inst getName]] } {
    lassign [[$inst findITerm SI] getAvgXY] found x y
    set domain [expr { [dict get $chain_of [$inst getName]] == $pclk_chain ? "pclk" : "clk" }]
    lappend scan_flops [list $inst $domain $x $y]
  }
}

set record [open $::env(REPORTS_DIR)/5_4_eco1_scan.txt w]
foreach item $new_flops {
  lassign $item inst clock domain scan
  if { !$scan } {
    continue
  }
  lassign [[$inst findITerm SI] getAvgXY] found x y
  set best ""
  foreach candidate $scan_flops {
    lassign $candidate other other_domain ox oy
    if { $other_domain != $domain } {
      continue
    }
    set distance [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $best == "" || $distance < $best } {
      set best $distance
      set next $other
    }
  }
  set next_si [$next findITerm SI]
  set previous [$next_si getNet]
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  puts $record "[$inst getName] ahead of [$next getName], chain [dict get $chain_of [$next getName]]"
}
close $record

write_db $::env(RESULTS_DIR)/5_4_eco1_import.odb

# REPAIR
# Timed in the functional mode with the scan paths and the hold between
# clk and pclk added, as the release's tree stage does, so that hold is
# repaired for scan shift too. Parasitics come from placement here, and
# from extraction of the routed wires in the second round below.

proc shift_too { } {
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
  unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
}
shift_too

set hold_options {}
if { [info exists ::env(ROUTER_SETTINGS_TCL)] } {
  source $::env(ROUTER_SETTINGS_TCL)
  if { [info exists ::eco_hold_repair_options] } {
    set hold_options $::eco_hold_repair_options
  }
}

proc repair_round { tag } {
  report_stage_timing $::env(REPORTS_DIR)/5_4_eco1_${tag}_before.txt
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 1013 [format "ECO 1 %s, before repair: worst setup slack %.1f ps, worst hold slack %.1f ps." \
    $tag $setup $hold]
  repair_design
  if { $setup < $::env(ECO_SETUP_MARGIN) } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence {size buffer}
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::hold_options
  lock_standing
  detailed_placement
  release_standing
  report_stage_timing $::env(REPORTS_DIR)/5_4_eco1_${tag}_after.txt
}

estimate_parasitics -placement
repair_round placed
write_db $::env(RESULTS_DIR)/5_5_eco1_repair.odb

# ROUTING
# Nets whose pins changed or moved lose their wires and are routed again.

proc route_changes { tag } {
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
      if { ![dict exists $::standing [[$iterm getInst] getName]] } {
        set touched 1
        break
      }
    }
    if { $touched && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco1_${tag}_drc.rpt -verbose 1
}

route_changes first
write_db $::env(RESULTS_DIR)/5_6_eco1_route.odb

# SECOND ROUND
# Repair against the routed wires, where the first round left setup or hold
# under its margin.

proc extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco1.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_4_eco1.spef
  }
}

extract
if { [worst_slack -min] < $::env(ECO_HOLD_MARGIN) || [worst_slack -max] < $::env(ECO_SETUP_MARGIN) } {
  foreach inst [$block getInsts] {
    dict set standing [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  repair_round routed
  route_changes second
  write_db $::env(RESULTS_DIR)/5_7_eco1_route.odb
  extract
}
report_stage_timing $::env(REPORTS_DIR)/5_4_eco1_final.txt

# SCAN CHAINS
# Traced from each scan input through scan flops and the buffers and
# inverter pairs between them, for the scan shift check of the ECO's
# netlist.

proc next_scan_flop { net } {
  set pending [list $net 0]
  set found {}
  while { [llength $pending] } {
    lassign [lrange $pending end-1 end] net inverted
    set pending [lrange $pending 0 end-2]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
        if { $inverted } {
          utl::error FLW 1017 "An odd number of inverters leads to the scan input of [$inst getName]."
        }
        lappend found $inst
      } elseif { [regexp {^(BUF|HB)} $master] } {
        lappend pending [[$inst findITerm Y] getNet] $inverted
      } elseif { [regexp {^INV} $master] } {
        lappend pending [[$inst findITerm Y] getNet] [expr { !$inverted }]
      }
    }
  }
  if { [llength $found] > 1 } {
    utl::error FLW 1014 "[llength $found] scan inputs follow net [$net getName]."
  }
  return [lindex $found 0]
}

set record [open $::env(REPORTS_DIR)/5_4_eco1_scan_chains.txt w]
set chained 0
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while { [set inst [next_scan_flop $net]] != "" } {
    puts $record "$chain $position [$inst getName]"
    set net [[$inst findITerm QN] getNet]
    incr position
    incr chained
  }
}
close $record
set scan_count 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_count
  }
}
if { $chained != $scan_count } {
  utl::error FLW 1015 "$chained of $scan_count scan flops are on the chains."
}
utl::info FLW 1016 "$chained scan flops on $::env(SCAN_CHAINS) chains."

# CELLS OF THE ECO
# Every cell that the release lacks, for the picture and the records.

set record [open $::env(REPORTS_DIR)/5_4_eco1_added.txt w]
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    puts $record "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $record

# FILL

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
