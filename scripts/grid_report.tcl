read_db $::env(GRID_LAYOUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]

proc um { value } {
  return [format %.3f [expr { $value / $::dbu }]]
}

# Length of the union of a list of {low high} spans.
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

# SUPPLY SHAPES
# Each wire goes by its own direction, so that the rails along the rows
# are told apart from the straps across them. Vias are counted by their
# cut layer and array shape.

set wires {}
set vias {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        set via [$wire getBlockVia]
        if { $via == "NULL" } {
          set via [$wire getTechVia]
        }
        set xs {}
        set ys {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { $layer != "NULL" && [$layer getType] == "CUT" } {
            set cut [$layer getName]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
          }
        }
        set shape [llength [lsort -unique -integer $ys]]x[llength [lsort -unique -integer $xs]]
        dict incr vias [list $cut $name $shape]
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if { [$wire getDX] >= [$wire getDY] } {
        dict lappend wires [list $layer $name horizontal] \
          [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
      } else {
        dict lappend wires [list $layer $name vertical] \
          [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
}

# STRAPS
# Pitch is the most common step between neighbouring wires of one net. The
# track share is taken on the layer's own tracks, in its preferred
# direction, for both nets together: a track is closed where a wire of
# minimum width on it would come nearer a supply wire than the spacing
# table allows, as in the grid-share check.

set lines {}
lappend lines "Supply wires of [$block getName], core [um [$core dx]] x [um [$core dy]] um"
lappend lines ""
lappend lines [format "%-5s %-4s %-10s %6s %-13s %8s %10s %10s %7s" \
  layer net direction wires "width (um)" "pitch" "length" "first at" tracks]

set keys [lsort -command { apply { { a b } {
  set order [expr { [[$::tech findLayer [lindex $a 0]] getRoutingLevel] - [[$::tech findLayer [lindex $b 0]] getRoutingLevel] }]
  if { $order == 0 } { set order [string compare [lrange $a 1 end] [lrange $b 1 end]] }
  return $order
} } } [dict keys $wires]]

foreach key $keys {
  lassign $key layer_name net direction
  set layer [$tech findLayer $layer_name]
  set shapes [dict get $wires $key]
  if { $direction == "horizontal" } {
    lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] across_low across_high along_low along_high
  } else {
    lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] across_low across_high along_low along_high
  }
  set widths {}
  set centres {}
  set length 0
  foreach shape $shapes {
    lassign $shape low high start end
    lappend widths [expr { $high - $low }]
    lappend centres [expr { ($low + $high) / 2 }]
    set length [expr { $length + $end - $start }]
  }
  set centres [lsort -unique -integer $centres]
  set steps {}
  for { set i 1 } { $i < [llength $centres] } { incr i } {
    dict incr steps [expr { [lindex $centres $i] - [lindex $centres [expr { $i - 1 }]] }]
  }
  set pitch "-"
  if { [dict size $steps] > 0 } {
    set pitch [um [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]]
  }
  set width_text [join [lmap width [lsort -unique -integer $widths] { um $width }] /]

  # Track share of both nets, on the preferred direction only.
  set share "-"
  set preferred [string tolower [$layer getDirection]]
  set grid [$block findTrackGrid $layer]
  if { $direction == $preferred && $grid != "NULL" } {
    set half_wire [expr { [$layer getWidth] / 2.0 }]
    set bands {}
    foreach other {VDD VSS} {
      if { ![dict exists $wires [list $layer_name $other $direction]] } {
        continue
      }
      foreach shape [dict get $wires [list $layer_name $other $direction]] {
        lassign $shape low high start end
        set keep_off [expr { max([$layer getSpacing [expr { $high - $low }] [expr { $end - $start }]], \
          [$layer getSpacing]) + $half_wire }]
        lappend bands [list [expr { $low - $keep_off }] [expr { $high + $keep_off }] \
          [expr { max($start, $along_low) }] [expr { min($end, $along_high) }]]
      }
    }
    set tracks [expr { $direction == "horizontal" ? [$grid getGridY] : [$grid getGridX] }]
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
    if { $track_count > 0 } {
      set share [format "%.1f%%" [expr { 100.0 * $closed / ($track_count * double($along_high - $along_low)) }]]
    }
  }
  lappend lines [format "%-5s %-4s %-10s %6d %-13s %8s %10.1f %10s %7s" $layer_name $net $direction \
    [llength $shapes] $width_text $pitch [expr { $length / $dbu }] [um [expr { [lindex $centres 0] - $across_low }]] $share]
}
lappend lines ""
lappend lines "length: total of the net's wires on the layer in um; first at: centre of the first wire from the core's edge;"
lappend lines "tracks: share of the layer's tracks over the core closed by both nets' wires (preferred direction only)."

# VIA ARRAYS

lappend lines ""
lappend lines "Via arrays on the supply nets"
lappend lines ""
lappend lines [format "%-5s %-4s %-12s %7s" cut net "rows x cuts" arrays]
foreach key [lsort -dictionary [dict keys $vias]] {
  lassign $key cut net shape
  lappend lines [format "%-5s %-4s %-12s %7d" $cut $net $shape [dict get $vias $key]]
}

set out [open $::env(GRID_REPORT) w]
puts $out [join $lines \n]
close $out
