set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr { round($::env(MACRO_KEEPOUT) * $dbu) }]

# PLACEMENT REGIONS
# The placer keeps every other cell out of a region, so a region takes its
# registers with the logic of their input cones, up to other registers,
# macros and ports. Logic that cones of two regions share stays free. The
# regions only steer global placement and are removed after it.

proc is_boundary { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] }]
}

# Cells of the input cones of the given instances' data pins.
proc input_cone { seeds } {
  set cone [dict create]
  set pending {}
  foreach inst $seeds {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && ![regexp {^(CLK|clk|wclk|rclk|SE|SI)$} [[$iterm getMTerm] getName]] } {
        lappend pending [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] || [is_boundary $inst] || [dict exists $cone [$inst getName]] } {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $cone
}

proc registers_of { rules } {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if { ![is_boundary $inst] || [[$inst getMaster] isBlock] } {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach rule $rules {
      lassign $rule pattern first last
      if { [regexp $pattern $inst_name -> bit] && ($first == "" || ($bit >= $first && $bit <= $last)) } {
        lappend registers $inst
        break
      }
    }
  }
  return $registers
}

proc area_of { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

set bank_macro [expr { [info exists ::env(BANK_MACRO)] ? $::env(BANK_MACRO) : "fakeram_256x64" }]
set arrangement [expr { [info exists ::env(BANK_ARRANGEMENT)] ? $::env(BANK_ARRANGEMENT) : "row" }]
set address_bits [expr { [info exists ::env(BANK_ADDRESS_BITS)] ? $::env(BANK_ADDRESS_BITS) : 8 }]
set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $bank_macro
       && [regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index] } {
    dict set banks $index $inst
  }
}
if { [lsort -integer [dict keys $banks]] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 952 "Expected banks 0 to 7 of $bank_macro, found [lsort -integer [dict keys $banks]]."
}

# MEMBERS
# Pair r takes row lane r (but for its row sum flight registers), the
# address registers of banks 2r and 2r+1 (bits 8b to 8b+7 feed bank b, or
# BANK_ADDRESS_BITS a bank),
# the fill write registers of row r (bits 64r to 64r+63) and the logic in
# front of its two banks. The vertical filter takes the filter, the result
# buffer and the row sum flight registers.

set groups [dict create]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set registers [registers_of [list \
    [list [format {^g_lane\[%d\]\.u_row_lane\.(texel|partial|row|stage_valid)\[} $pair]] \
    [list {^u_addr_gen\.rd_addr\[([0-9]+)\]} [expr { 2 * $address_bits * $pair }] [expr { 2 * $address_bits * $pair + 2 * $address_bits - 1 }]] \
    [list {^u_tile_loader\.wr_data\[([0-9]+)\]} [expr { 64 * $pair }] [expr { 64 * $pair + 63 }]]]]
  set seeds [concat $registers [list [dict get $banks [expr { 2 * $pair }]] [dict get $banks [expr { 2 * $pair + 1 }]]]]
  dict set groups bank_pair_$pair [list $registers [input_cone $seeds]]
}
set registers [registers_of [list \
  [list {^u_vert_filter\.}] [list {^u_result_buf\.}] [list {^g_lane\[[0-9]\]\.u_row_lane\.row_sum\[}]]]
dict set groups vertical_filter [list $registers [input_cone $registers]]

set owners [dict create]
dict for { name group } $groups {
  dict for { cell inst } [lindex $group 1] {
    dict lappend owners $cell $name
  }
}

set members [dict create]
dict for { name group } $groups {
  set insts [lindex $group 0]
  dict for { cell inst } [lindex $group 1] {
    if { [llength [dict get $owners $cell]] == 1 } {
      lappend insts $inst
    }
  }
  if { [llength [lindex $group 0]] == 0 } {
    utl::error FLW 950 "Region $name has no registers."
  }
  dict set members $name $insts
}

# BOXES
# A pair's region is its channel and a band below the pair; the filter's is
# a block below the middle pairs' bands. Bands and block are as deep as
# their cells need at the region density.

proc add_region { name boxes insts } {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach inst $insts {
    $region addInst $inst
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set extents [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    format "%.1f x %.1f um" [expr { double($x1 - $x0) / $dbu }] [expr { double($y1 - $y0) / $dbu }]
  }]
  utl::info FLW 951 [format "Region %s holds %d cells in %s." $name [llength $insts] [join $extents " and "]]
}

set density $::env(REGION_DENSITY)
set band_bottom [$core yMax]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set left [[dict get $banks [expr { 2 * $pair }]] getBBox]
  set right [[dict get $banks [expr { 2 * $pair + 1 }]] getBBox]
  set insts [dict get $members bank_pair_$pair]
  if { $arrangement == "stacked" } {
    set top [expr { [$right yMin] - $keepout }]
    set channel_right [expr { [$left xMax] + round($::env(BANK_CHANNEL) * $dbu) }]
    set channel [list [expr { [$left xMax] + $keepout }] $top [expr { $channel_right - $keepout }] [$core yMax]]
    set pair_left [$left xMin]
    set pair_right $channel_right
  } else {
    set top [expr { [$left yMin] - $keepout }]
    set roof [expr { $arrangement == "two_rows" && $pair >= 2 ? [$left yMax] + $keepout : [$core yMax] }]
    set channel [list [expr { [$left xMax] + $keepout }] $top [expr { [$right xMin] - $keepout }] $roof]
    set pair_left [$left xMin]
    set pair_right [$right xMax]
  }
  lassign $channel x0 y0 x1 y1
  set needed [expr { [area_of $insts] / $density - double($x1 - $x0) * ($y1 - $y0) }]
  set depth [expr { max(0, round($needed / ($pair_right - $pair_left))) }]
  set band [list $pair_left [expr { $top - $depth }] $pair_right $top]
  add_region bank_pair_$pair [list $channel $band] $insts
  set band_bottom [expr { min($band_bottom, $top - $depth) }]
  dict set pair_edges $pair [list $pair_left $pair_right]
}

# The filter's block lies below the middle pairs in a row, and below the
# lower row's pairs in two rows.
if { $arrangement == "two_rows" } {
  set west [lindex [dict get $pair_edges 2] 0]
  set east [lindex [dict get $pair_edges 3] 1]
} else {
  set west [lindex [dict get $pair_edges 1] 0]
  set east [lindex [dict get $pair_edges 2] 1]
}
set insts [dict get $members vertical_filter]
set height [expr { round([area_of $insts] / $density / ($east - $west)) }]
set filter_bottom [expr { max([$core yMin], $band_bottom - $height) }]
add_region vertical_filter [list [list $west $filter_bottom $east $band_bottom]] $insts
