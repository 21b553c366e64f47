set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set keepout $::env(MACRO_KEEPOUT)
set site_width [expr { double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu }]

proc on_grid { value origin step } {
  return [expr { $origin + floor(($value - $origin) / $step + 1e-6) * $step }]
}

# Highest origin at or below y that puts the macro's M4 pins on M4 tracks.
proc pins_on_tracks { master y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set offset [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set centre [expr { round($y * $dbu) + $offset }]
      return [expr { double($origin + ($centre - $origin) / $step * $step - $offset) / $dbu }]
    }
  }
}

proc place_locked { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# BANKS
# Pair r holds banks 2r (even words) and 2r+1 (odd words) of row phase r.
# The even bank is mirrored so that both pin edges face the pair's channel.

set bank_macro [expr { [info exists ::env(BANK_MACRO)] ? $::env(BANK_MACRO) : "fakeram_256x64" }]
set arrangement [expr { [info exists ::env(BANK_ARRANGEMENT)] ? $::env(BANK_ARRANGEMENT) : "row" }]
if { $arrangement ni {row stacked two_rows} } {
  utl::error FLW 934 "Bank arrangement $arrangement is none of row, stacked and two_rows."
}

set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $bank_macro } {
    continue
  }
  if { ![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index] || [dict exists $banks $index] } {
    utl::error FLW 930 "Bank number of [$inst getName] not found or not unique."
  }
  dict set banks $index $inst
}
if { [lsort -integer [dict keys $banks]] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 931 "Expected banks 0 to 7 of $bank_macro, found [lsort -integer [dict keys $banks]]."
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr { double([$bank_master getWidth]) / $dbu }]
set bank_height [expr { double([$bank_master getHeight]) / $dbu }]
set channel $::env(BANK_CHANNEL)

if { $arrangement == "row" } {
  set pair_width [expr { 2 * $bank_width + $channel }]
  set pair_pitch [expr { ($core_right - $core_left) / 4 }]
  set pair_gap [expr { $pair_pitch - $pair_width }]
  if { $pair_gap < 2 * $keepout } {
    utl::error FLW 932 [format "The bank row (%.2f um with keep-outs) is wider than the core (%.2f um)." \
      [expr { 4 * ($pair_width + 2 * $keepout) }] [expr { $core_right - $core_left }]]
  }

  set bank_y [pins_on_tracks $bank_master [expr { $core_top - $bank_height }]]
  for { set pair 0 } { $pair < 4 } { incr pair } {
    set left [on_grid [expr { $core_left + $pair * $pair_pitch + $pair_gap / 2 }] 0 $site_width]
    place_locked [dict get $banks [expr { 2 * $pair }]] $left $bank_y MY
    place_locked [dict get $banks [expr { 2 * $pair + 1 }]] [expr { $left + $bank_width + $channel }] $bank_y R0
  }
}

# VERTEX QUEUE
# The two halves stand as a mirrored pair behind the vertex pins, the low
# half to the west, high enough above the south edge for the port
# registers. QUEUE_OFFSET moves the pair east of that place (um).

set queue_macro [expr { [info exists ::env(QUEUE_MACRO)] ? $::env(QUEUE_MACRO) : "fakeregfile_128x64" }]
set queues {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $queue_macro } {
    lappend queues $inst
  }
}
set queues [lsort -command { apply { { a b } {
  expr { [string match *low* [$b getName]] - [string match *low* [$a getName]] }
} } } $queues]
if { [llength $queues] != 2 } {
  utl::error FLW 933 "Expected two vertex queue macros of $queue_macro, found [llength $queues]."
}

set vertex_left $core_right
set vertex_right $core_left
foreach bterm [$block getBTerms] {
  if { [string match vtx_* [$bterm getName]] } {
    set box [$bterm getBBox]
    set vertex_left [expr { min($vertex_left, double([$box xMin]) / $dbu) }]
    set vertex_right [expr { max($vertex_right, double([$box xMax]) / $dbu) }]
  }
}

set queue_width [expr { double([[[lindex $queues 0] getMaster] getWidth]) / $dbu }]
set queue_channel $::env(QUEUE_CHANNEL)
set queue_left [expr { ($vertex_left + $vertex_right - 2 * $queue_width - $queue_channel) / 2 }]
if { [info exists ::env(QUEUE_OFFSET)] } {
  set queue_left [expr { $queue_left + $::env(QUEUE_OFFSET) }]
}
set queue_left [on_grid [expr { max($queue_left, $core_left + $keepout) }] 0 $site_width]
set queue_y [pins_on_tracks [[lindex $queues 0] getMaster] [expr { $core_bottom + $::env(QUEUE_SETBACK) }]]
place_locked [lindex $queues 0] $queue_left $queue_y MY
place_locked [lindex $queues 1] [expr { $queue_left + $queue_width + $queue_channel }] $queue_y R0

# BANKS EAST OF THE QUEUE
# The bank row starts a keep-out east of the queue pair's own and spaces its
# four pairs evenly up to the east edge. Stacked, each pair is a column of
# its two banks, both mirrored so that their pins face the channel on the
# column's east side. In two rows, pairs 0 and 1 stand against the north
# edge and pairs 2 and 3 below them, BANK_ROW_GAP lower, as side-by-side
# pairs.

if { $arrangement != "row" } {
  set row_left [expr { $queue_left + 2 * $queue_width + $queue_channel + $keepout }]
  if { $arrangement == "stacked" } {
    set pair_width [expr { $bank_width + $channel }]
    set columns 4
  } else {
    set pair_width [expr { 2 * $bank_width + $channel }]
    set columns 2
  }
  set pair_pitch [expr { ($core_right - $row_left) / $columns }]
  set pair_gap [expr { $pair_pitch - $pair_width }]
  if { $pair_gap < 2 * $keepout } {
    utl::error FLW 932 [format "The bank row (%.2f um with keep-outs) is wider than the core east of the queue (%.2f um)." \
      [expr { $columns * ($pair_width + 2 * $keepout) }] [expr { $core_right - $row_left }]]
  }

  set upper_y [pins_on_tracks $bank_master [expr { $core_top - $bank_height }]]
  if { $arrangement == "stacked" } {
    set lower_y [pins_on_tracks $bank_master [expr { $upper_y - 2 * $keepout - $bank_height }]]
  } else {
    set lower_y [pins_on_tracks $bank_master [expr { $upper_y - 2 * $keepout - $::env(BANK_ROW_GAP) - $bank_height }]]
  }
  for { set pair 0 } { $pair < 4 } { incr pair } {
    set even [dict get $banks [expr { 2 * $pair }]]
    set odd [dict get $banks [expr { 2 * $pair + 1 }]]
    if { $arrangement == "stacked" } {
      set left [on_grid [expr { $row_left + $pair * $pair_pitch + $pair_gap / 2 }] 0 $site_width]
      place_locked $even $left $upper_y MY
      place_locked $odd $left $lower_y MY
    } else {
      set left [on_grid [expr { $row_left + ($pair % 2) * $pair_pitch + $pair_gap / 2 }] 0 $site_width]
      set y [expr { $pair < 2 ? $upper_y : $lower_y }]
      place_locked $even $left $y MY
      place_locked $odd [expr { $left + $bank_width + $channel }] $y R0
    }
  }
}
