# PIN ORDER

set block [ord::get_db_block]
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
    utl::error FLW 910 "Pin order line not understood: $line"
  }
  if { [regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $group -> base first last] } {
    set step [expr { $last >= $first ? 1 : -1 }]
    set names {}
    for { set bit $first } { $bit != $last + $step } { incr bit $step } {
      lappend names "$base\[$bit\]"
    }
  } else {
    set names [list $group]
  }
  foreach name $names {
    if { [$block findBTerm $name] == "NULL" } {
      utl::error FLW 911 "Pin order names $name, which is no port."
    }
    if { [dict exists $listed $name] } {
      utl::error FLW 912 "Pin order lists $name twice."
    }
    dict set listed $name 1
    dict lappend order $edge [list $name $layers]
  }
}
close $file

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]] } {
    utl::error FLW 913 "Port [$bterm getName] is missing from the pin order."
  }
}

# SPANS
# South pins spread over the core's width. West pins stay below a bank row
# that reaches the west edge, whose macros block M4. Where the bank row
# stands east of the queue, they stay above the queue instead, whose place
# follows from QUEUE_SETBACK.

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set inset 2.0

proc macro_height { name } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $name } {
      return [expr { double([[$inst getMaster] getHeight]) / [$block getDbUnitsPerMicron] }]
    }
  }
  utl::error FLW 914 "No instance of macro $name sets the west pin span."
}

set bank_macro [expr { [info exists ::env(BANK_MACRO)] ? $::env(BANK_MACRO) : "fakeram_256x64" }]
set south_from [expr { double([$core xMin]) / $dbu + $inset }]
set south_to [expr { double([$core xMax]) / $dbu - $inset }]
if { [info exists ::env(BANK_ARRANGEMENT)] && $::env(BANK_ARRANGEMENT) != "row" } {
  set queue_height [macro_height $::env(QUEUE_MACRO)]
  set west_from [expr { double([$core yMin]) / $dbu + $::env(QUEUE_SETBACK) + $queue_height + 2 * $::env(MACRO_KEEPOUT) }]
  set west_to [expr { double([$core yMax]) / $dbu - $inset }]
} else {
  set west_from [expr { double([$core yMin]) / $dbu + $inset }]
  set west_to [expr { double([$core yMax]) / $dbu - [macro_height $bank_macro] - 2 * $::env(MACRO_KEEPOUT) }]
}

# PLACEMENT

proc place_edge { pins from to fixed axis } {
  set count [llength $pins]
  set pitch [expr { ($to - $from) / $count }]
  set index 0
  foreach pin $pins {
    lassign $pin name layers
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set along [expr { $from + ($index + 0.5) * $pitch }]
    if { $axis == "x" } {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

place_edge [dict get $order south] $south_from $south_to [expr { double([$die yMin]) / $dbu }] x
place_edge [dict get $order west] $west_from $west_to [expr { double([$die xMin]) / $dbu }] y
