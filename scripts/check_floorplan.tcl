read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passes 0
set failures 0

proc verdict { item passed detail } {
  global passes failures
  if { $passed } {
    puts "PASS $item: $detail"
    incr passes
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc plain_name { name } {
  return [string map {\\ {}} $name]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# UTILIZATION AT THE START
# The synthesized cells, with each flop that the layout holds as a scan flop
# counted at the scan flop's size, and the macros, over the core.

set placed_masters [dict create]
foreach inst [$block getInsts] {
  dict set placed_masters [plain_name [$inst getName]] [[$inst getMaster] getName]
}
set start_area 0.0
set in_top 0
set netlist [open $::env(SYNTH_NETLIST_FILES)]
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> module] } {
    set in_top [expr { $module == $::env(DESIGN_NAME) }]
    continue
  }
  if { !$in_top || ![regexp {^\s*(\S+)\s+(\S+)\s*\(\s*$} $line -> cell name] } {
    continue
  }
  set master [$db findMaster $cell]
  if { $master == "NULL" } {
    continue
  }
  set name [plain_name $name]
  if { [dict exists $placed_masters $name] && [string match SDFH* [dict get $placed_masters $name]] } {
    set master [$db findMaster [dict get $placed_masters $name]]
  }
  set start_area [expr { $start_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
close $netlist

# Spare cells count in the utilization as placed.
set spare_prefix [expr { [info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "" }]
set spare_cells 0
if { $spare_prefix != "" } {
  foreach inst [$block getInsts] {
    if { [string match ${spare_prefix}* [$inst getName]] } {
      set master [$inst getMaster]
      set start_area [expr { $start_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
      incr spare_cells
    }
  }
}
set utilization [expr { 100.0 * $start_area / ($core_width * $core_height) }]
# A design on a frozen outline is held to a ceiling instead of the target.
if { [info exists ::env(START_UTILIZATION_LIMIT)] } {
  verdict utilization [expr { $utilization <= $::env(START_UTILIZATION_LIMIT) }] \
    [format "%.2f%% at the start (%.1f um2 of cells, %d spare cells and macros), at most %s%%" \
      $utilization $start_area $spare_cells $::env(START_UTILIZATION_LIMIT)]
} else {
  verdict utilization [expr { abs($utilization - $::env(START_UTILIZATION)) <= 0.5 }] \
    [format "%.2f%% at the start (%.1f um2 of cells and macros), %s%% wanted" \
      $utilization $start_area $::env(START_UTILIZATION)]
}

# UTILIZATION OF THE LAYOUT
# The cells that the layout holds now, taps, fill and decaps aside, and the
# macros, over the core. No limit applies: the figure shows what placement,
# the tree and repair added since the start.

set layout_area 0.0
set layout_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
       || [string match DECAP* [$master getName]] || [$master getType] == "CORE_SPACER" } {
    continue
  }
  set layout_area [expr { $layout_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  incr layout_cells
}
verdict layout_utilization [expr { $layout_cells > 0 && $layout_area > 0.0 }] \
  [format "%.2f%% now (%.1f um2 in %d cells and macros, taps, fill and decaps aside)" \
    [expr { 100.0 * $layout_area / ($core_width * $core_height) }] $layout_area $layout_cells]

# OUTLINE

set ratio [expr { $core_width / $core_height }]
set wanted_ratio [expr { 1.0 / $::env(CORE_ASPECT_RATIO) }]
verdict outline [expr { abs($ratio - $wanted_ratio) <= 0.02 * $wanted_ratio }] \
  [format "core %.3f x %.3f um, width over height %.3f" $core_width $core_height $ratio]

# MACROS

set bank_macro [expr { [info exists ::env(BANK_MACRO)] ? $::env(BANK_MACRO) : "fakeram_256x64" }]
set queue_macro [expr { [info exists ::env(QUEUE_MACRO)] ? $::env(QUEUE_MACRO) : "fakeregfile_128x64" }]
set arrangement [expr { [info exists ::env(BANK_ARRANGEMENT)] ? $::env(BANK_ARRANGEMENT) : "row" }]
set banks [dict create]
set queues {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == $bank_macro && [regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index] } {
    dict set banks $index $inst
  } elseif { $master == $queue_macro } {
    lappend queues $inst
  }
}
set queues [lsort -command { apply { { a b } {
  expr { [string match *low* [$b getName]] - [string match *low* [$a getName]] }
} } } $queues]
set macros [concat [dict values $banks] $queues]
verdict macro_count [expr { [lsort -integer [dict keys $banks]] == {0 1 2 3 4 5 6 7} && [llength $queues] == 2 }] \
  "banks [lsort -integer [dict keys $banks]] of $bank_macro, [llength $queues] queue macros of $queue_macro"

proc box_of { inst } {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Mean x of a macro's signal pins as placed.
proc pin_side { inst } {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      set box [$iterm getBBox]
      set sum [expr { $sum + [microns [$box xMin]] + [microns [$box xMax]] }]
      incr count 2
    }
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

# ORIENTATION
# Each pair mirrors its even bank, and both pin edges face the channel.

proc check_pair { label left right } {
  lassign [box_of $left] left_x0 left_y0 left_x1
  lassign [box_of $right] right_x0 right_y0 right_x1
  set left_faces [expr { [pin_side $left] > ($left_x0 + $left_x1) / 2 }]
  set right_faces [expr { [pin_side $right] < ($right_x0 + $right_x1) / 2 }]
  verdict macro_orientation [expr { [$left getOrient] == "MY" && [$right getOrient] == "R0" && $left_faces && $right_faces }] \
    "$label: [$left getOrient] and [$right getOrient], pins facing the channel: $left_faces $right_faces"
}

# Stacked, both banks of a pair are mirrored, so that their pins face the
# channel east of the column.
proc check_column { label upper lower } {
  set faces 1
  foreach inst [list $upper $lower] {
    lassign [box_of $inst] x0 y0 x1
    set faces [expr { $faces && [$inst getOrient] == "MY" && [pin_side $inst] > ($x0 + $x1) / 2 }]
  }
  verdict macro_orientation $faces "$label: [$upper getOrient] and [$lower getOrient], pins facing the channel: $faces"
}

if { [dict size $banks] == 8 && [llength $queues] == 2 } {
  for { set pair 0 } { $pair < 4 } { incr pair } {
    if { $arrangement == "stacked" } {
      check_column "bank pair $pair" [dict get $banks [expr { 2 * $pair }]] [dict get $banks [expr { 2 * $pair + 1 }]]
    } else {
      check_pair "bank pair $pair" [dict get $banks [expr { 2 * $pair }]] [dict get $banks [expr { 2 * $pair + 1 }]]
    }
  }
  check_pair "vertex queue" [lindex $queues 0] [lindex $queues 1]
}

# KEEP-OUTS AND ARRANGEMENT

set keepout $::env(MACRO_KEEPOUT)
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6 }]
}

set halos {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  lappend halos [list [expr { $x0 - $keepout }] [expr { $y0 - $keepout }] [expr { $x1 + $keepout }] [expr { $y1 + $keepout }]]
  set inside [expr { $x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1 }]
  verdict macro_inside $inside "[$inst getName] inside the core"
}

set crowded_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach halo $halos {
    if { [overlaps $row_box $halo] } {
      incr crowded_rows
    }
  }
}
verdict keepout_rows [expr { $crowded_rows == 0 }] "$crowded_rows rows within $keepout um of a macro"

# Before legalization the placer leaves cells anywhere, so cells are judged
# only once every one stands on a row; the rows carry the keep-out before.
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legal 1
set crowded_cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  if { ![dict exists $row_origins [lindex [$inst getLocation] 1]] } {
    set legal 0
  }
  set cell_box [box_of $inst]
  foreach halo $halos {
    if { [overlaps $cell_box $halo] } {
      incr crowded_cells
    }
  }
}
if { $legal } {
  verdict keepout_cells [expr { $crowded_cells == 0 }] "$crowded_cells cells within $keepout um of a macro"
} else {
  puts "SKIP keepout_cells: not judged, the cells are not yet legalized"
}

if { [dict size $banks] == 8 && [llength $queues] == 2 && $arrangement == "row" } {
  set previous_right $core_x0
  for { set pair 0 } { $pair < 4 } { incr pair } {
    lassign [box_of [dict get $banks [expr { 2 * $pair }]]] x0 y0 x1 y1
    lassign [box_of [dict get $banks [expr { 2 * $pair + 1 }]]] right_x0 right_y0 right_x1 right_y1
    set channel [expr { $right_x0 - $x1 }]
    set north [expr { $core_y1 - $y1 >= -1e-6 && $core_y1 - $y1 <= 0.05 && abs($right_y1 - $y1) < 1e-6 }]
    set apart [expr { $x0 - $previous_right >= ($pair == 0 ? $keepout : 2 * $keepout) - 1e-6 }]
    verdict bank_row [expr { abs($channel - $::env(BANK_CHANNEL)) <= 0.06 && $north && $apart }] \
      [format "pair %d at x %.2f, channel %.2f um, against the north edge %d, clear of its west neighbour %d" \
        $pair $x0 $channel $north $apart]
    set previous_right $right_x1
  }
  verdict bank_row_end [expr { $core_x1 - $previous_right >= $keepout - 1e-6 }] \
    [format "%.2f um from the last bank to the east edge" [expr { $core_x1 - $previous_right }]]
}

# STACKED PAIRS
# Each pair is a column of its even bank against the north edge and its
# odd bank right below, the two keep-outs apart, with its channel east of
# the column. The row starts two keep-outs east of the queue pair and runs
# west to east.

if { [dict size $banks] == 8 && [llength $queues] == 2 && $arrangement == "stacked" } {
  lassign [box_of [lindex $queues 1]] - - queue_right
  set previous_right $queue_right
  for { set pair 0 } { $pair < 4 } { incr pair } {
    lassign [box_of [dict get $banks [expr { 2 * $pair }]]] x0 y0 x1 y1
    lassign [box_of [dict get $banks [expr { 2 * $pair + 1 }]]] lower_x0 lower_y0 lower_x1 lower_y1
    if { $pair < 3 } {
      set channel [expr { [lindex [box_of [dict get $banks [expr { 2 * $pair + 2 }]]] 0] - $x1 }]
    } else {
      set channel [expr { $core_x1 - $x1 }]
    }
    set north [expr { $core_y1 - $y1 >= -1e-6 && $core_y1 - $y1 <= 0.05 }]
    set stacked [expr { abs($lower_x0 - $x0) < 1e-6 && $y0 - $lower_y1 >= 2 * $keepout - 1e-6 && $y0 - $lower_y1 <= 2 * $keepout + 0.3 }]
    set apart [expr { $x0 - $previous_right >= 2 * $keepout - 1e-6 }]
    verdict bank_row [expr { $channel >= $::env(BANK_CHANNEL) - 0.06 && $north && $stacked && $apart }] \
      [format "pair %d at x %.2f, channel %.2f um, against the north edge %d, stacked %d, clear of its west neighbour %d" \
        $pair $x0 $channel $north $stacked $apart]
    set previous_right $x1
  }
}

# TWO ROWS OF PAIRS
# Pairs 0 and 1 stand side by side against the north edge and pairs 2 and
# 3 right below them, BANK_ROW_GAP and the two keep-outs lower, each pair
# with its channel between its banks. The rows start two keep-outs east of
# the queue pair.

if { [dict size $banks] == 8 && [llength $queues] == 2 && $arrangement == "two_rows" } {
  lassign [box_of [lindex $queues 1]] - - queue_right
  for { set pair 0 } { $pair < 4 } { incr pair } {
    lassign [box_of [dict get $banks [expr { 2 * $pair }]]] x0 y0 x1 y1
    lassign [box_of [dict get $banks [expr { 2 * $pair + 1 }]]] right_x0 right_y0 right_x1 right_y1
    set channel [expr { $right_x0 - $x1 }]
    set level [expr { abs($right_y1 - $y1) < 1e-6 }]
    if { $pair < 2 } {
      set placed [expr { $core_y1 - $y1 >= -1e-6 && $core_y1 - $y1 <= 0.05 }]
      set west_edge [expr { $pair == 0 ? $queue_right : $west_right }]
      set apart [expr { $x0 - $west_edge >= 2 * $keepout - 1e-6 }]
      set west_right $right_x1
    } else {
      lassign [box_of [dict get $banks [expr { 2 * $pair - 4 }]]] upper_x0 upper_y0
      set drop [expr { $upper_y0 - $y1 }]
      set placed [expr { $drop >= $::env(BANK_ROW_GAP) + 2 * $keepout - 1e-6 && $drop <= $::env(BANK_ROW_GAP) + 2 * $keepout + 0.3 }]
      set apart [expr { abs($x0 - $upper_x0) < 1e-6 }]
    }
    set inside [expr { $core_x1 - $right_x1 >= $keepout - 1e-6 }]
    verdict bank_row [expr { abs($channel - $::env(BANK_CHANNEL)) <= 0.06 && $level && $placed && $apart && $inside }] \
      [format "pair %d at x %.2f y %.2f, channel %.2f um, in its row %d, clear of its west neighbour or under its upper pair %d" \
        $pair $x0 $y0 $channel $placed $apart]
  }
}

# QUEUE PLACE

if { [dict size $banks] == 8 && [llength $queues] == 2 } {
  set vertex_x0 $core_x1
  set vertex_x1 $core_x0
  foreach bterm [$block getBTerms] {
    if { [string match vtx_* [$bterm getName]] } {
      set box [$bterm getBBox]
      set vertex_x0 [expr { min($vertex_x0, [microns [$box xMin]]) }]
      set vertex_x1 [expr { max($vertex_x1, [microns [$box xMax]]) }]
    }
  }
  lassign [box_of [lindex $queues 0]] queue_x0 queue_y0 queue_x1 queue_y1
  lassign [box_of [lindex $queues 1]] other_x0 other_y0 other_x1 other_y1
  set queue_middle [expr { ($queue_x0 + $other_x1) / 2 }]
  set behind [expr { $queue_middle >= $vertex_x0 && $queue_middle <= $vertex_x1 }]
  set setback [expr { min($queue_y0, $other_y0) - $core_y0 }]
  set channel [expr { $other_x0 - $queue_x1 }]
  verdict queue_place [expr { $behind && $setback >= $::env(QUEUE_SETBACK) - 0.05
                              && abs($channel - $::env(QUEUE_CHANNEL)) <= 0.06 }] \
    [format "middle at x %.2f over vertex pins %.2f to %.2f, %.2f um above the south edge, channel %.2f um" \
      $queue_middle $vertex_x0 $vertex_x1 $setback $channel]
}

# PINS

set order [dict create south {} west {}]
set listed [dict create]
set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if { $line == "" } {
    continue
  }
  set layers [lassign $line group edge]
  if { ![dict exists $order $edge] || [llength $layers] == 0 } {
    verdict pin_order_file 0 "line not understood: $line"
    continue
  }
  set names [list $group]
  if { [regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $group -> base first last] } {
    set step [expr { $last >= $first ? 1 : -1 }]
    set names {}
    for { set bit $first } { $bit != $last + $step } { incr bit $step } {
      lappend names "$base\[$bit\]"
    }
  }
  foreach name $names {
    dict set listed $name 1
    dict lappend order $edge [list $name $layers]
  }
}
close $file

set unlisted {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]] } {
    lappend unlisted [$bterm getName]
  }
}
verdict pin_list [expr { [llength $unlisted] == 0 }] "ports missing from the pin order: [llength $unlisted] [lrange $unlisted 0 4]"

foreach edge {south west} {
  set wrong_side {}
  set wrong_layer {}
  set out_of_order {}
  set previous -1e9
  set index 0
  foreach pin [dict get $order $edge] {
    lassign $pin name layers
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" || [llength [$bterm getBPins]] == 0 } {
      lappend wrong_side $name
      incr index
      continue
    }
    set box [$bterm getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if { $edge == "south" } {
      set on_edge [expr { [$box yMin] == [$die yMin] }]
      set along [expr { ([$box xMin] + [$box xMax]) / 2 }]
    } else {
      set on_edge [expr { [$box xMin] == [$die xMin] }]
      set along [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { !$on_edge } {
      lappend wrong_side $name
    }
    if { [$layer getName] != [lindex $layers [expr { $index % [llength $layers] }]] } {
      lappend wrong_layer "$name on [$layer getName]"
    }
    if { $along <= $previous } {
      lappend out_of_order $name
    }
    set previous $along
    incr index
  }
  verdict pin_side [expr { [llength $wrong_side] == 0 }] \
    "$index pins on the $edge edge, [llength $wrong_side] off it [lrange $wrong_side 0 4]"
  verdict pin_layer [expr { [llength $wrong_layer] == 0 }] \
    "$edge edge, [llength $wrong_layer] on another layer [lrange $wrong_layer 0 4]"
  verdict pin_order [expr { [llength $out_of_order] == 0 }] \
    "$edge edge, [llength $out_of_order] out of order [lrange $out_of_order 0 4]"
}

# SCAN CHAINS
# A chain is traced from its scan input through buffers and inverters to
# each next scan input, and must end at its own scan output. Its flops share
# one clock, traced back to a port.

proc is_repeater { master } {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc clock_port { net } {
  set seen [dict create]
  while { $net != "NULL" && ![dict exists $seen [$net getName]] } {
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [is_repeater [$driver getMaster]] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The AND that holds a chain's end off its scan_out port outside test mode:
# the chain enters at A and B is test_mode.
proc is_scan_out_gate { inst iterm } {
  if { ![string match AND2* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] != "A" } {
    return 0
  }
  # B comes from the test_mode port, directly or through repeaters.
  set enable [[$inst findITerm B] getNet]
  for { set depth 0 } { $depth < 8 && $enable != "NULL" } { incr depth } {
    foreach bterm [$enable getBTerms] {
      if { [$bterm getName] == "test_mode" } {
        return 1
      }
    }
    set driver "NULL"
    foreach driven [$enable getITerms] {
      if { [$driven isOutputSignal] } {
        set driver [$driven getInst]
      }
    }
    if { $driver == "NULL" || ![is_repeater [$driver getMaster]] } {
      return 0
    }
    set enable [[$driver findITerm A] getNet]
  }
  return 0
}

# Scan inputs and scan outputs that a net reaches through repeaters and the
# scan_out gates.
proc chain_loads { net } {
  set loads {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend loads port:[$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] == "SI" } {
        lappend loads $inst
      } elseif { [is_repeater $master] || [is_scan_out_gate $inst $iterm] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

set chained [dict create]
set chain_count $::env(SCAN_CHAINS)
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set end ""
  set members {}
  set clocks [dict create]
  set net [expr { $scan_in == "NULL" ? "NULL" : [$scan_in getNet] }]
  while { $net != "NULL" } {
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } {
      set end "[llength $loads] loads after [llength $members] flops"
      break
    }
    set load [lindex $loads 0]
    if { [string match port:* $load] } {
      set end [string range $load 5 end]
      break
    }
    if { [dict exists $chained [$load getName]] } {
      set end "a loop at [$load getName]"
      break
    }
    dict set chained [$load getName] $chain
    lappend members $load
    dict set clocks [clock_port [[$load findITerm CLK] getNet]] 1
    set net [[$load findITerm QN] getNet]
  }
  set wanted_clock [expr { $chain == $chain_count - 1 ? "pclk" : "clk" }]
  set clock_list [dict keys $clocks]
  verdict scan_chain [expr { $end == "scan_out\[$chain\]" && $clock_list == [list $wanted_clock] }] \
    "chain $chain: [llength $members] flops on clock {$clock_list}, ends at $end"
}

set unchained {}
set spare_flops {}
set excluded 0
set scanned_synchronizers {}
set pattern_hits [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL)} $master] } {
    continue
  }
  set synchronizer 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern [$inst getName]] } {
      set synchronizer 1
      dict incr pattern_hits $pattern
    }
  }
  if { $synchronizer } {
    incr excluded
    if { [string match SDF* $master] || [dict exists $chained [$inst getName]] } {
      lappend scanned_synchronizers [$inst getName]
    }
  } elseif { $spare_prefix != "" && [string match ${spare_prefix}* [$inst getName]] } {
    lappend spare_flops $inst
  } elseif { ![dict exists $chained [$inst getName]] } {
    lappend unchained [$inst getName]
  }
}

# Spare flops stay out of the chains: a later metal-only change wires them
# as functional registers, and a chain through them would have to be cut.
if { $spare_prefix != "" } {
  set spare_chained [lmap inst $spare_flops { expr { [dict exists $chained [$inst getName]] ? [$inst getName] : [continue] } }]
  verdict scan_spares [expr { [llength $spare_flops] > 0 && [llength $spare_chained] == 0 }] \
    "[llength $spare_flops] spare flops left out of the chains for a metal-only change, [llength $spare_chained] chained [lrange $spare_chained 0 4]"
}
verdict scan_coverage [expr { [llength $unchained] == 0 }] \
  "[dict size $chained] flops in chains, [llength $unchained] other flops outside them [lrange $unchained 0 4]"
set stale_patterns [lmap pattern $::env(SCAN_EXCLUDE) {
  expr { [dict exists $pattern_hits $pattern] ? [continue] : $pattern }
}]
verdict scan_synchronizers [expr { [llength $stale_patterns] == 0 && [llength $scanned_synchronizers] == 0 }] \
  "$excluded synchronizer flops, [llength $scanned_synchronizers] of them scanned [lrange $scanned_synchronizers 0 4], patterns matching none {$stale_patterns}"

# ROUTING LAYERS

set top_layer ""
foreach layer [[$db getTech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    set top_layer [$layer getName]
  }
}
set high_shapes 0
set top_level [[[$db getTech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [$wire getTechLayer]
      if { [$layer getRoutingLevel] > $top_level } {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        incr high_shapes
      }
    }
  }
}
verdict routing_layers [expr { $top_layer == "M7" && $::env(MAX_ROUTING_LAYER) == "M7" && $high_shapes == 0 }] \
  "top layer of the technology $top_layer, flow limit $::env(MAX_ROUTING_LAYER), $high_shapes shapes above M7"

puts "floorplan: $passes passed, $failures failed"
if { $failures > 0 } {
  exit 1
}
