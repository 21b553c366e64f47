if { [file extension $::env(GRID_LAYOUT)] == ".odb" } {
  read_db $::env(GRID_LAYOUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(GRID_LAYOUT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

# TRACKS UNDER THE STRAPS
# A track is closed along the length where a wire of the layer's minimum
# width on it would come closer to a supply strap than the strap's width
# requires by the spacing table. The share is the closed length of the
# tracks inside the core over their whole length there.

proc merged_length { spans } {
  set total 0
  set end -1e12
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if { $low > $end } {
      set total [expr { $total + $high - $low }]
      set end $high
    } elseif { $high > $end } {
      set total [expr { $total + $high - $end }]
      set end $high
    }
  }
  return $total
}

foreach {name limit} [list M6 $::env(GRID_M6_PCT) M7 $::env(GRID_M7_PCT)] {
  set layer [$tech findLayer $name]
  set grid [expr { $layer == "NULL" ? "NULL" : [$block findTrackGrid $layer] }]
  if { $grid == "NULL" } {
    puts "FAIL $name: no layer or no tracks in the layout"
    incr failures
    continue
  }
  set half_wire [expr { [$layer getWidth] / 2.0 }]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set tracks [$grid getGridY]
    set across_low [$core yMin]
    set across_high [$core yMax]
    set along_low [$core xMin]
    set along_high [$core xMax]
  } else {
    set tracks [$grid getGridX]
    set across_low [$core xMin]
    set across_high [$core xMax]
    set along_low [$core yMin]
    set along_high [$core yMax]
  }

  # Each strap as the band of track positions that it closes, with its
  # extent along the tracks.
  set bands {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [$wire getTechLayer] != $layer } {
          continue
        }
        if { [$layer getDirection] == "HORIZONTAL" } {
          lassign [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]] low high start end
        } else {
          lassign [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] low high start end
        }
        set width [expr { $high - $low }]
        set length [expr { $end - $start }]
        set keep_off [expr { max([$layer getSpacing $width $length], [$layer getSpacing]) + $half_wire }]
        lappend bands [list [expr { $low - $keep_off }] [expr { $high + $keep_off }] \
          [expr { max($start, $along_low) }] [expr { min($end, $along_high) }]]
      }
    }
  }
  if { [llength $bands] == 0 } {
    puts "FAIL $name: no supply straps found, nothing measured"
    incr failures
    continue
  }

  set track_count 0
  set closed 0.0
  foreach track $tracks {
    if { $track - $half_wire < $across_low || $track + $half_wire > $across_high } {
      continue
    }
    incr track_count
    set spans {}
    foreach band $bands {
      lassign $band low high start end
      if { $track > $low && $track < $high && $end > $start } {
        lappend spans [list $start $end]
      }
    }
    set closed [expr { $closed + [merged_length $spans] }]
  }
  set share [expr { 100.0 * $closed / ($track_count * double($along_high - $along_low)) }]
  set verdict [expr { $share <= $limit ? "PASS" : "FAIL" }]
  if { $verdict == "FAIL" } {
    incr failures
  }
  puts [format "%s %s: %.1f%% of the tracks under supply straps, limit %s%% (%d straps, %d tracks at %.3f um)" \
    $verdict $name $share $limit [llength $bands] $track_count \
    [expr { double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu }]]
}

puts "grid share: $failures failed"
if { $failures > 0 } {
  exit 1
}
