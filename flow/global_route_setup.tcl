# MACRO PIN EDGES
# Where an M5 track crosses a macro's column of M4 pins, the router drops
# vias onto the pins whose M4 enclosure breaks corner and end-of-line
# spacing to the macro's own supply rails. M5 is kept off each such column,
# and the pins are left on M4.

set block [ord::get_db_block]
set m4 [[[ord::get_db] getTech] findLayer M4]
set m5 [[[ord::get_db] getTech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set margin [expr { round($::env(MACRO_PIN_KEEPOUT) * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set columns [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] != $m4 } {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$inst getTransform] apply $rect
        set key [list [$rect xMin] [$rect xMax]]
        dict lappend columns $key [$rect yMin] [$rect yMax]
      }
    }
  }
  dict for { key ys } $columns {
    lassign $key x0 x1
    set track [expr { $track_origin + int(ceil(double($x0 - $track_origin) / $track_step)) * $track_step }]
    if { $track > $x1 } {
      continue
    }
    set bbox [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr { $x0 - $margin }] [$bbox yMin] [expr { $x1 + $margin }] [$bbox yMax]
    utl::info FLW 970 "Kept M5 off the pin column of [$inst getName] at x [expr { double($x0) / [$block getDbUnitsPerMicron] }] um."
  }
}
