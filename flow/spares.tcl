set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr { round($::env(MACRO_KEEPOUT) * $dbu) }]
set prefix $::env(SPARE_PREFIX)

# ISLAND CELLS
# Two rows: the flops on the lower, the gates and the tie cell on the
# upper. Kinds name the cells in the spare list and the coverage check.

set flop_cells [list flop_0 $::env(SPARE_FLOP) flop_1 $::env(SPARE_FLOP)]
set gate_cells [list tie $::env(SPARE_TIE)]
foreach { kind master } $::env(SPARE_GATES) {
  lappend gate_cells $kind $master
}

proc row_width { cells } {
  set width 0
  foreach { kind name } $cells {
    set master [[ord::get_db] findMaster $name]
    if { $master == "NULL" } {
      utl::error FLW 980 "Spare cell master $name is not loaded."
    }
    incr width [$master getWidth]
  }
  return $width
}

set island_width [expr { max([row_width $flop_cells], [row_width $gate_cells]) }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# FREE ROOM
# An island needs two whole rows clear of macros with their keep-outs, and
# of the taps and end caps already placed.

set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend blocked [list [expr { [$box xMin] - $keepout }] [expr { [$box yMin] - $keepout }] \
      [expr { [$box xMax] + $keepout }] [expr { [$box yMax] + $keepout }]]
  } else {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc is_free { x0 y0 x1 y1 } {
  global blocked core
  if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 0
    }
  }
  return 1
}

# Lower left corner of the free place nearest the wanted centre, on sites
# and rows, searched in growing rings.
proc free_place { x y } {
  global island_width row_height site_width core dbu
  set wanted_row [expr { int(round(double($y - [$core yMin]) / $row_height)) - 1 }]
  set wanted_site [expr { int(round(double($x - $island_width / 2 - [$core xMin]) / $site_width)) }]
  for { set ring 0 } { $ring < 800 } { incr ring } {
    foreach row_step { 0 -2 2 -4 4 } {
      foreach site_step [list [expr { -$ring }] $ring] {
        set x0 [expr { [$core xMin] + ($wanted_site + $site_step) * $site_width }]
        set y0 [expr { [$core yMin] + ($wanted_row + $row_step) * $row_height }]
        if { [is_free $x0 $y0 [expr { $x0 + $island_width }] [expr { $y0 + 2 * $row_height }]] } {
          return [list $x0 $y0]
        }
      }
    }
  }
  utl::error FLW 981 [format "No room for a spare island near (%.1f, %.1f) um." \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

proc row_orientation { y } {
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if { $row_y == $y } {
      return [$row getOrient]
    }
  }
  utl::error FLW 984 "No row at y $y."
}

# CENTRES
# A grid over the standard-cell area below the bank row, and a column of
# islands in each bank pair's channel.

set bank_macro [expr { [info exists ::env(BANK_MACRO)] ? $::env(BANK_MACRO) : "fakeram_256x64" }]
set arrangement [expr { [info exists ::env(BANK_ARRANGEMENT)] ? $::env(BANK_ARRANGEMENT) : "row" }]
set banks {}
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $bank_macro } {
    lappend banks $inst
    set row_bottom [expr { min($row_bottom, [[$inst getBBox] yMin] - $keepout) }]
  }
}
if { [llength $banks] != 8 } {
  utl::error FLW 985 "Expected eight banks of $bank_macro, found [llength $banks]."
}
set banks [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $banks]

# Where the bank row stands east of the queue, the grid covers the whole
# core, and islands whose centre falls on a macro move to the nearest room.
if { $arrangement != "row" } {
  set row_bottom [$core yMax]
}
set centres {}
set columns $::env(SPARE_ISLAND_COLUMNS)
set rows $::env(SPARE_ISLAND_ROWS)
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    lappend centres [list \
      [expr { [$core xMin] + ($column + 0.5) * ([$core xMax] - [$core xMin]) / $columns }] \
      [expr { [$core yMin] + ($row + 0.5) * ($row_bottom - [$core yMin]) / $rows }]]
  }
}
if { $arrangement == "row" } {
  foreach { left right } $banks {
    set x [expr { ([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2 }]
    set channel_rows $::env(SPARE_CHANNEL_ISLANDS)
    for { set row 0 } { $row < $channel_rows } { incr row } {
      lappend centres [list $x [expr { $row_bottom + ($row + 0.5) * ([$core yMax] - $row_bottom) / $channel_rows }]]
    }
  }
}

# Stacked, each channel lies east of its bank column. In two rows, each
# pair's channel lies between its banks, as high as the pair.
if { $arrangement != "row" } {
  set banks [lsort -command { apply { { a b } {
    regexp {bank[^0-9]*([0-9]+)} [$a getName] -> first
    regexp {bank[^0-9]*([0-9]+)} [$b getName] -> second
    expr { $first - $second }
  } } } $banks]
  set channel_rows $::env(SPARE_CHANNEL_ISLANDS)
  foreach { even odd } $banks {
    set even_box [$even getBBox]
    set odd_box [$odd getBBox]
    if { $arrangement == "stacked" } {
      set x [expr { [$even_box xMax] + round($::env(BANK_CHANNEL) * $dbu / 2) }]
      set bottom [expr { [$odd_box yMin] - $keepout }]
      set top [$core yMax]
    } else {
      set x [expr { ([$even_box xMax] + [$odd_box xMin]) / 2 }]
      set bottom [expr { [$even_box yMin] - $keepout }]
      set top [expr { min([$core yMax], [$even_box yMax] + $keepout) }]
    }
    for { set row 0 } { $row < $channel_rows } { incr row } {
      lappend centres [list $x [expr { $bottom + ($row + 0.5) * ($top - $bottom) / $channel_rows }]]
    }
  }
}

# ISLANDS
# Every input is tied low by the island's tie cell and every output is left
# open. The flops' clock pins hang on the clock like any register's, and
# they stay out of the scan chains. The grid script marks the gates dont_touch
# once their supply pins are connected.

set clock_net [$block findNet $::env(SPARE_CLOCK)]
if { $clock_net == "NULL" } {
  utl::error FLW 982 "Spare flop clock net $::env(SPARE_CLOCK) not found."
}
set island 0
foreach centre $centres {
  lassign $centre x y
  lassign [free_place [expr { round($x) }] [expr { round($y) }]] x0 y0
  lappend blocked [list $x0 $y0 [expr { $x0 + $island_width }] [expr { $y0 + 2 * $row_height }]]
  set tie_net [odb::dbNet_create $block ${prefix}${island}_tie_low]
  foreach { cells y_row flops } [list $flop_cells $y0 1 $gate_cells [expr { $y0 + $row_height }] 0] {
    set x_cell $x0
    foreach { kind name } $cells {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master ${prefix}${island}_$kind]
      $inst setOrient [row_orientation $y_row]
      $inst setLocation $x_cell $y_row
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] in {POWER GROUND} } {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if { $kind == "tie" && [$iterm isOutputSignal] } {
          $iterm connect $tie_net
        } elseif { $flops && $pin == "CLK" } {
          $iterm connect $clock_net
        } elseif { [$iterm isInputSignal] && $kind != "tie" } {
          $iterm connect $tie_net
        }
      }
      incr x_cell [$master getWidth]
    }
  }
  incr island
}
utl::info FLW 983 "Placed $island spare islands of [expr { [llength $flop_cells] / 2 + [llength $gate_cells] / 2 }] cells."
